set corner $::env(TARGETS_CORNER)
set title "CLOCK REPORT $corner"
source [file dirname [info script]]/flat_design.tcl

# Port delays play no part in insertion. Read before the tree is declared, the SDC skips its search for the
# registers' mean arrival, which takes minutes on the flat design.
read_sdc constraints/l2f_top_func.sdc
set_propagated_clock [all_clocks]

set failures 0
proc result {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}

# Late arrival of the rising clock edge at a pin, in ps from the clk port; empty where no clock arrives
proc insertion {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival]} {
        return ""
    }
    return $arrival
}

# SINKS
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set flops {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    # Spare flops for metal-only changes hold their clock pin at a tie cell. One that a change has taken
    # is clocked, and counts as any other sink.
    if {[regexp {(^|/)spare_[0-9]+_} [get_full_name [get_cells -of_objects $pin]]] && [insertion $pin] eq ""} continue
    if {$cell ne "fakeram_256x64" && ![string match ICG* $cell]} {
        lappend flops $pin
    }
}
puts "[llength $flops] flop and [llength $srams] SRAM clock pins"
result [expr {[llength $srams] == 32}] "[llength $srams] SRAM clock pins, 32 planned"

# ARRIVALS
set arrivals {}
set unclocked {}
foreach {kind pins} [list sram $srams flop $flops] {
    foreach pin $pins {
        set arrival [insertion $pin]
        if {$arrival eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            lappend arrivals [list $arrival $kind [get_full_name $pin]]
        }
    }
}
result [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] flop or SRAM clock pins reached by no clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

# CLOCK TREE
# Without a tree the port or a bank's clk pin drives registers itself, and insertion means nothing, so the
# report stops there.
set sinks {}
foreach pin [concat $flops $srams] {
    dict set sinks [get_full_name $pin] 1
}
proc direct_sinks {net} {
    global sinks
    set count 0
    foreach pin [get_pins -of_objects $net] {
        if {[dict exists $sinks [get_full_name $pin]]} { incr count }
    }
    return $count
}
set trees 0
set port_net [get_nets clk]
set direct [direct_sinks $port_net]
set bank_pins [get_pins -of_objects $port_net -filter "is_hierarchical == 1"]
result [expr {$direct == 0 && [llength $bank_pins] == 0}] \
    "clock tree in the top: the clk port drives $direct register clock pins and [llength $bank_pins] bank pins directly"
incr trees [expr {$direct == 0 && [llength $bank_pins] == 0}]
foreach bank $banks {
    set direct [direct_sinks [get_nets [get_full_name $bank]/clk]]
    result [expr {$direct == 0}] "clock tree in [get_full_name $bank]: its clk pin drives $direct register clock pins directly"
    incr trees [expr {$direct == 0}]
}
if {$trees < 9} {
    puts "$title FAIL ($failures), no clock tree"
    exit 1
}

# BANK CLOCK PINS
# A bank's clock pin has no timing node of its own, so it is timed at the cells that its clk net feeds, in
# practice the root of the bank's tree.
set reports $::env(TARGETS_REPORTS)
file mkdir $reports
set report [open $reports/$corner.rpt w]
puts "insertion from the clk port, late rising edge at $corner (ps):"
foreach bank $banks {
    set name [get_full_name $bank]
    set first ""
    foreach pin [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
        set arrival [insertion $pin]
        if {$arrival ne "" && ($first eq "" || $arrival < [lindex $first 0])} {
            set first [list $arrival [get_full_name $pin]]
        }
    }
    if {$first eq ""} {
        result 0 "$name/clk: no clock arrives"
        continue
    }
    puts [format "  bank %-10s %8.1f  at %s" $name/clk {*}$first]
    puts $report [format "bank %s %.1f %s" $name/clk {*}$first]
}

# SRAM AND FLOP CLOCK PINS
foreach entry $arrivals {
    lassign $entry arrival kind pin
    puts $report [format "%s %s %.1f" $kind $pin $arrival]
    if {$kind eq "sram"} {
        puts [format "  sram %-60s %8.1f" $pin $arrival]
    }
}
close $report

# INSERTION AND SKEW
if {[llength $arrivals]} {
    set sorted [lsort -real -index 0 $arrivals]
    set flop_sorted [lsearch -all -inline -index 1 $sorted flop]
    if {[llength $flop_sorted]} {
        puts [format "  flops: shortest %.1f at %s" [lindex $flop_sorted 0 0] [lindex $flop_sorted 0 2]]
        puts [format "  flops: longest  %.1f at %s" [lindex $flop_sorted end 0] [lindex $flop_sorted end 2]]
    }
    lassign [lindex $sorted 0] shortest
    lassign [lindex $sorted end] longest kind pin
    result [expr {$longest <= 595.0}] [format "%s: longest insertion %.1f ps at %s %s (at most 595)" \
        $corner $longest $kind $pin]
    result [expr {$longest - $shortest <= 100.0}] [format \
        "%s: skew %.1f ps, the spread of late arrivals over %d flop and SRAM clock pins, %.1f to %.1f ps (at most 100)" \
        $corner [expr {$longest - $shortest}] [llength $sorted] $shortest $longest]
} else {
    result 0 "no clock arrival at any flop or SRAM"
}

puts [expr {$failures ? "$title FAIL ($failures)" : "$title PASS"}]
exit [expr {$failures ? 1 : 0}]
