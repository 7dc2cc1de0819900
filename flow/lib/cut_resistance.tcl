# CUT RESISTANCE
# The extractor takes each via's resistance from the technology layers, which
# the platform's LEF leaves at zero, so a clock tree's many via stacks come out
# too fast. The values are the platform's own via figures, in ohms per cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
