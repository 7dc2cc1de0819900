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
# As the model takes them: no driver on clk, which the model would otherwise count into every arc, no source
# latency and no derates (write_timing_model sets the SDC's derates aside itself).
set ::clock_tree_built 1
set ::views_without_clock_driver 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# FLAT ARRIVALS AT THE OUTPUTS
# At the SDC's output load, the latest for the model and the earliest for its early copy
proc flat_arrival {port edge side} {
    set arrivals {}
    foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend arrivals [expr {[$path data_arrival_time] * 1e12}]
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$arrivals]
}
set flat_late {}
set flat_early {}
foreach port [get_ports -filter "direction == output" *] {
    foreach edge {rise fall} {
        dict set flat_late [list [get_full_name $port] $edge] [flat_arrival $port $edge max]
        dict set flat_early [list [get_full_name $port] $edge] [flat_arrival $port $edge min]
    }
}
set output_load ""
foreach port [get_ports -filter "direction == output" *] {
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    if {$output_load eq ""} {
        set output_load $load
    } elseif {abs($load - $output_load) > 1e-6} {
        error "FLW-0949 the SDC's output loads differ ([get_full_name $port]: $load fF, others $output_load fF)"
    }
}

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

# CLOCK-TO-OUTPUT TABLES ANCHORED AT THE SDC'S LOAD
# write_timing_model takes the arrival at each output with the SDC's load and then adds the driver's own
# delay over the table's load as if the arrival had been taken without it: read at the SDC's 4 fF, the
# tables stood 11.6 ps over flat timing behind a BUFx2 (snp_rsp_data[7] at SS, signed-off pair of route 5).
# The driver's delay also takes the load as sitting on the driver, which leaves out the resistance of a long
# last wire to the pin (8.7 ps under flat timing behind scan_out[8] at FF, the same pair, with the load
# left out of the SDC). Each clock-to-output table is therefore moved by the difference between flat timing
# at the SDC's load and the table at that load plus the pin's own capacitance, as the level above reads it,
# so that it is exact at the load that the block was closed with and keeps the driver's slope around it.
proc table_at {index values load} {
    set segment 0
    while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
    lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Returns the model's lines with each clock-to-output table moved to the arrivals given, and the shifts
proc anchor_outputs {lines arrivals} {
    global output_load
    set pin ""
    set capacitance ""
    set clocked 0
    set index {}
    set table ""
    set shifts {}
    for {set number 0} {$number < [llength $lines]} {incr number} {
        set line [lindex $lines $number]
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set capacitance ""
            set clocked 0
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+);} $line -> value]} {
            set capacitance $value
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set clocked 0
        } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge;} $line]} {
            set clocked 1
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
            set table ""
        } elseif {$clocked && $table ne "" && [regexp {^(\s*)index_1\("([^"]*)"\);} $line -> - text]} {
            set index [lmap value [split $text ,] {string trim $value}]
        } elseif {$clocked && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent text]} {
            set values [lmap value [split [string trimright $text ,] ,] {string trim $value}]
            if {[llength $values] != [llength $index] || [llength $index] < 2 || $capacitance eq ""} {
                error "FLW-0949 the $table table of $pin in $::env(MODEL_LIB) has no load index of its length"
            }
            set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set arrival [expr {[dict exists $arrivals [list $pin $edge]] ? [dict get $arrivals [list $pin $edge]] : ""}]
            if {$arrival eq ""} {
                error "FLW-0949 no flat arrival at $pin $edge for its clock-to-output table"
            }
            set shift [expr {$arrival - [table_at $index $values [expr {$output_load + $capacitance}]]}]
            lappend shifts [list $shift $pin $edge]
            set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
            lset lines $number "${indent}values(\"[join $values ,]\");"
            set table ""
        }
    }
    if {![llength $shifts]} {
        error "FLW-0949 no clock-to-output table in $::env(MODEL_LIB)"
    }
    set shifts [lsort -real -index 0 $shifts]
    puts [format "clock-to-output tables anchored at %.2f fF plus the pin: %d, moved by %+.1f to %+.1f ps" $output_load \
        [llength $shifts] [lindex $shifts 0 0] [lindex $shifts end 0]]
    foreach entry [concat [lrange $shifts 0 2] [lrange $shifts end-2 end]] {
        puts [format "  %-20s %-4s %+.1f ps" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
    }
    return $lines
}

proc write_model {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

set note ""
if {[info exists ::env(MODEL_SOURCE_NAME)]} {
    set note "Written by flow/lib/[file tail [info script]] from $::env(MODEL_SOURCE_NAME)"
}
set lines [split $model \n]
puts "late model $::env(MODEL_LIB)"
write_model $::env(MODEL_LIB) [join [anchor_outputs $lines $flat_late] \n]
finish_model $::env(MODEL_LIB) $::env(MODEL_PIN_SLEW) $note

# EARLY COPY FOR HOLD
# The same model with every clock-to-output table at the earliest arrival, for hold at the level above
# (read_liberty -min beside the model above as -max). Setup and hold at the inputs and the clock tree arcs
# are the same in both.
if {[info exists ::env(MODEL_EARLY_LIB)]} {
    puts "early model $::env(MODEL_EARLY_LIB)"
    set early [anchor_outputs $lines $flat_early]
    if {![regsub {^library \(([^)]+)\)} [lindex $early 0] "library ($::env(MODEL_NAME)_early)" first]} {
        error "FLW-0949 no library line at the head of $::env(MODEL_LIB)"
    }
    lset early 0 $first
    write_model $::env(MODEL_EARLY_LIB) [join $early \n]
    if {$note ne ""} {
        append note ", clock-to-output at the earliest arrival"
    }
    finish_model $::env(MODEL_EARLY_LIB) $::env(MODEL_PIN_SLEW) $note
}
