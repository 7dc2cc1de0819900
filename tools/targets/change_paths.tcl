# The paths of the release 1.1 change, read flat: the new flop's clock arrival beside its launch register's,
# and the worst setup or hold path into each register that the change feeds.
set corner $::env(TARGETS_CORNER)
set mode func
set title "CHANGE PATHS $corner"
source [file dirname [info script]]/flat_design.tcl

set ::clock_tree_built 1
read_sdc constraints/l2f_top_func.sdc
set check [expr {$corner eq "SS" ? "max" : "min"}]

# CLOCK ARRIVALS
foreach pin {spare_11_flop_0/CLK u_wb_buffer/wb_valid$_SDFF_PN0_/CLK u_flush_seq/mask_q[2]$_SDFFE_PN0P_/CLK} {
    set arrival [get_property [get_pins $pin] arrival_${check}_rise]
    puts [format "clock arrival %s %s: %.1f ps" $corner $pin $arrival]
}
puts "clock net of spare_11_flop_0: [get_full_name [get_nets -of_objects [get_pins spare_11_flop_0/CLK]]]"

# PATHS
foreach endpoint {spare_11_flop_0/D u_flush_seq/rsp_data[5]$_SDFFCE_PP0P_/D} {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $check -group_path_count 1]
    if {![llength $path]} {
        puts "FAIL no timed path to $endpoint"
        continue
    }
    puts [format "worst %s path to %s at %s: slack %.1f ps from %s" [expr {$check eq "max" ? "setup" : "hold"}] \
        $endpoint $corner [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    report_checks -to [get_pins $endpoint] -path_delay $check -format full_clock_expanded -digits 1
}
foreach start {u_wb_buffer/wb_valid$_SDFF_PN0_/CLK} {
    set path [find_timing_paths -from [get_pins $start] -to [get_pins spare_11_flop_0/D] -path_delay $check]
    if {[llength $path]} {
        puts [format "path from wb_valid_q to spare_11_flop_0/D at %s: slack %.1f ps" $corner [get_property $path slack]]
    }
}
