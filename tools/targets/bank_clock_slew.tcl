# CLOCK SLEW AT THE BANKS' FIRST TREE BUFFER
# A reading, not a check: the rising slew that the top's tree gives at the input of each bank's first clock
# buffer, and the arrival there, from flat timing of both levels at one corner (TARGETS_CORNER). The bank's
# in-context models (mk/flow.mk) are written at the mean of these slews.
set corner $::env(TARGETS_CORNER)
set title "BANK CLOCK SLEW $corner"
source [file dirname [info script]]/flat_design.tcl
set ::clock_tree_built 1
read_sdc constraints/l2f_top_func.sdc
set_propagated_clock [all_clocks]
set slews {}
foreach bank $banks {
    set name [get_full_name $bank]
    set pin [get_pins -quiet $name/clkbuf_0_clk/A]
    if {![llength $pin]} {
        puts "FAIL $name has no first clock buffer clkbuf_0_clk"
        exit 1
    }
    set slew [get_property $pin slew_max_rise]
    lappend slews $slew
    puts [format "%s clk slew %.1f ps, arrival %.1f ps" $name $slew [get_property $pin arrival_max_rise]]
}
puts [format "%s: mean %.1f ps, from %.1f to %.1f ps" $title [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
