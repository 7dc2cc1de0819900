# TOP TIMING MODEL FROM FLAT TIMING OF BOTH LEVELS
# An OpenSTA session (sta) for one corner. The top's netlist is linked with the bank's, each level with the
# parasitics that its OpenROAD session extracted, so that the model times the banks as flat timing does:
# with the slew that the top's tree gives at each bank's clk pin, and with every wire inside the banks. A
# model written from the top alone takes the bank's own model, which starts from an ideal edge at clk, and
# was off flat timing by up to 14.9 ps (release 1.0 build). One corner a session, and the SDC is read without
# the driver on clk, which the model would otherwise count into every arc.
set corner $::env(MODEL_CORNER)
foreach name {MODEL_TOP_NETLIST MODEL_BANK_NETLIST MODEL_TOP_SPEF MODEL_BANK_SPEF MODEL_SDC} {
    if {![file exists $::env($name)]} {
        error "FLW-0949 $name: $::env($name) is missing"
    }
}
source [file dirname [info script]]/file_note.tcl
source [file dirname [info script]]/model_pin_slew.tcl
source [file dirname [info script]]/../../tools/targets/libraries.tcl

read_verilog $::env(MODEL_BANK_NETLIST)
read_verilog $::env(MODEL_TOP_NETLIST)
link_design -no_black_boxes l2f_top
set banks [get_cells -filter "ref_name == l2f_bank" u_bank*]
if {[llength $banks] != 8} {
    error "FLW-0949 the netlists link into l2f_top with [llength $banks] instances of l2f_bank, not 8"
}

# PARASITICS
# Every loaded net of both levels must be annotated in full.
read_spef $::env(MODEL_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(MODEL_BANK_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
set ::views_without_clock_driver 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(MODEL_NAME) -cell_name l2f_top $::env(MODEL_LIB)

# SUPPLY PINS
# The netlist has no supply ports, and the layout's abstract has VDD and VSS. They stand in the model as
# pins without arcs, as in a model that OpenROAD writes from the layout, ahead of the first bus.
set file [open $::env(MODEL_LIB)]
set model [read $file]
close $file
set supplies ""
foreach name {VDD VSS} {
    if {[string first "pin(\"$name\")" $model] >= 0} continue
    append supplies "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
}
set at [string first "\n    bus(" $model]
if {$at < 0} {
    error "FLW-0949 no bus in $::env(MODEL_LIB) to put the supply pins ahead of"
}
set model [string replace $model $at $at "\n$supplies"]
set file [open $::env(MODEL_LIB) w]
puts -nonewline $file $model
close $file
set note ""
if {[info exists ::env(MODEL_SOURCE_NAME)]} {
    set note "Written by flow/lib/[file tail [info script]] from $::env(MODEL_SOURCE_NAME)"
}
finish_model $::env(MODEL_LIB) $::env(MODEL_PIN_SLEW) $note
