set corner $::env(TARGETS_CORNER)
set title "SCAN_EN PATHS $corner"
source [file dirname [info script]]/flat_design.tcl

# CONSTRAINTS
# As flat_timing.tcl reads them in shift, with the SRAMs' derate from the bank's own SDC.
set ::clock_tree_built 1
read_sdc constraints/l2f_top_shift.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# PATHS FROM SCAN_EN
set from [get_ports scan_en]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $from -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL no $check path from scan_en at $corner"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "SCAN_EN %s %s: slack %+.1f ps at %s" $check $corner [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]]]
}
report_checks -from $from -path_delay min -fields {slew cap} -digits 1
