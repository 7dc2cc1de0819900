# CLOCK LEAVES SPLIT ON EXTRACTED WIRES
# A leaf net of the clock tree whose farthest registers see a clock slew over
# the limit is wire-bound: its driver's own slew is a third of that, and a
# stronger driver takes off a picosecond or two. The registers over the limit
# less a margin move to a copy of the leaf's driver, placed at their centre
# and fed from the same net as the leaf's driver, so that they keep the same
# number of buffers from the root and their latency changes by the wires only.
# The limit is read at the slowest corner loaded, whose slew is the largest.
proc split_slow_clock_leaves {limit margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit - $margin} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        dict lappend leaves [[sta::sta_to_db_net $net] getName] [list [sta::sta_to_db_pin $pin] $slew]
    }
    set split 0
    dict for {name pins} $leaves {
        set worst 0
        foreach entry $pins {
            set worst [expr {max($worst, [lindex $entry 1])}]
        }
        if {$worst <= $limit} continue
        set db_net [$block findNet $name]
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::warn FLW 995 "Clock net $name has no driver to copy."
            continue
        }
        set driver_inst [$driver getInst]
        set feed NULL
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set feed [$iterm getNet]
            }
        }
        if {$feed eq "NULL"} {
            utl::warn FLW 996 "Clock driver [$driver_inst getName] has no input net."
            continue
        }
        # Names stay unique over every call: the tree stage's and each ECO round's.
        set index 0
        while {[$block findInst clock_leaf_split_$index] ne "NULL" || [$block findNet ${name}_split_$index] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_leaf_split_$index]
        set leaf [odb::dbNet_create $block ${name}_split_$index]
        $leaf setSigType CLOCK
        set x_sum 0
        set y_sum 0
        foreach entry $pins {
            set iterm [lindex $entry 0]
            lassign [[$iterm getInst] getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            $iterm disconnect
            $iterm connect $leaf
        }
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $feed
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $leaf
            }
        }
        set x [expr {$x_sum / [llength $pins]}]
        set y [expr {$y_sum / [llength $pins]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        utl::info FLW 997 [format "Clock net %s: %d registers up to %.1f ps move to a copy of %s at (%.1f, %.1f) um." \
            $name [llength $pins] $worst [$driver_inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr split
    }
    return $split
}

# CLOCK TREE NETS SPLIT ON THEIR SLEW
# A net inside the tree, whose loads are the next level's buffers, can miss the
# design's slew limit even behind the strongest buffer: its wire spans the
# loads of a whole quarter. Its loads are cut in two along the longer side of their
# bounding box, and the half whose centre lies farther from the driver moves
# to a copy of the driver at that centre, fed from the same net. Every load
# keeps its number of buffers from the root, and the latencies change by the
# wires only. The tree stage calls it on estimated wires once the tree is
# built, and the ECO round on extracted wires after its drivers are sized up,
# so that there it takes only the nets that sizing could not mend.
proc split_slow_clock_tree_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach name [extracted_slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "CLOCK"} continue
        dict set nets [$db_net getName] 1
    }
    set split 0
    dict for {name -} $nets {
        set db_net [$block findNet $name]
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::warn FLW 946 "Clock net $name has no driver to copy."
            continue
        }
        set driver_inst [$driver getInst]
        set feed NULL
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set feed [$iterm getNet]
            }
        }
        set loads {}
        set registers 0
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential]} {
                incr registers
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
        if {$feed eq "NULL" || $registers || [llength $loads] < 4} {
            utl::warn FLW 947 "Clock net $name misses slew but is no tree net of four loads or more behind a buffer."
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        lassign [$driver_inst getLocation] driver_x driver_y
        set best {}
        foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]] / [llength $part])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]]] / [llength $part])}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {![llength $best] || $distance > [lindex $best 0]} {
                set best [list $distance $x $y $part]
            }
        }
        lassign $best - x y part
        # Names stay unique over both calls, the tree stage's and the ECO round's.
        set index 0
        while {[$block findInst clock_tree_split_$index] ne "NULL" || [$block findNet ${name}_tree_split_$index] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_tree_split_$index]
        set branch [odb::dbNet_create $block ${name}_tree_split_$index]
        $branch setSigType CLOCK
        foreach load $part {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $feed
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $branch
            }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        utl::info FLW 948 [format "Clock net %s: %d of %d loads move to a copy of %s at (%.1f, %.1f) um." \
            $name [llength $part] [llength $loads] [$driver_inst getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]]
        incr split
    }
    return $split
}
