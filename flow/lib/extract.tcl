# One extraction of a routed database, with the via resistance that sign-off
# uses, for an ECO round that cannot wait for a sign-off run.
read_db $::env(EXTRACT_ODB)
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
