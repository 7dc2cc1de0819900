set block $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
set model_file $::env(MODEL_LIB)
# A late model's clock-to-output tables hold the latest arrival, an early copy's the earliest. The other
# arcs are the same in both.
set side [expr {[info exists ::env(MODEL_SIDE)] ? $::env(MODEL_SIDE) : "late"}]
if {$side ni {late early}} {
    puts "FAIL MODEL_SIDE $side is neither late nor early"
    exit 1
}
set title "MODEL CHECK $block $corner[expr {$side eq "early" ? " early" : ""}]"
set failures 0
proc result {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}
proc stop {text} {
    global title
    puts "FAIL $text"
    puts "$title FAIL (no input)"
    exit 1
}

# The model and flat timing must agree within 5 ps on every arc compared. The bank's ECO stage closes setup
# to 5 ps on extracted wires, so an error under that stays inside the margin that the flow keeps. The
# model's form itself costs a few ps on outputs only, where the table takes the load as lumped and flat
# timing sees the extracted wire to the pin.
set tolerance 5.0
set worst_count 5

# PORT GROUPS
# The interfaces as the level's SDC constrains them
if {$block eq "l2f_top"} {
    set groups {
        request {req0_* req1_*}
        writeback {wb_*}
        snoop {snp_*}
        {reset and scan} {rst_n scan_*}
    }
} elseif {$block eq "l2f_bank"} {
    set groups {
        request {req_*}
        response {rsp_*}
        snoop {snp_* snprsp_*}
        victim {vic_*}
        walk {walk_*}
        {reset and scan} {rst_n scan_*}
    }
} else {
    stop "no port groups for level $block"
}
set clock_port clk

# MODEL
# The model is read as text, so that a figure is taken as written. Every line must be one of the statements
# below, and every timing group one of the kinds compared here.
if {![file exists $model_file]} {
    stop "no model: $model_file is missing"
}
puts "model $model_file"
set channel [open $model_file]
set lines [split [read $channel] \n]
close $channel

set stack {}
set header {}
set templates {}
set model_pins {}
set arcs {}
set unparsed {}
set number 0
foreach line $lines {
    incr number
    set context [lindex $stack end]
    if {[regexp {^\s*$} $line]} {
        continue
    } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
        lappend stack [dict create group $group name $name attributes {}]
    } elseif {[regexp {^\s*\}\s*$} $line]} {
        if {![llength $stack]} {
            lappend unparsed "$number: unmatched brace"
            continue
        }
        set stack [lrange $stack 0 end-1]
        set group [dict get $context group]
        set attributes [dict get $context attributes]
        set parent [lindex $stack end]
        switch -- $group {
            lu_table_template {
                dict set templates [dict get $context name] $attributes
            }
            pin {
                dict set model_pins [dict get $context name] $attributes
            }
            cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
                if {[dict get $parent group] ne "timing"} {
                    lappend unparsed "$number: $group outside a timing group"
                    continue
                }
                set tables [expr {[dict exists $parent attributes tables] ? [dict get $parent attributes tables] : {}}]
                dict set tables $group [list [dict get $context name] $attributes]
                lset stack end [dict set parent attributes tables $tables]
            }
            timing {
                set pin [lindex $stack end]
                if {[dict get $pin group] ne "pin"} {
                    lappend unparsed "$number: timing group outside a pin"
                    continue
                }
                lappend arcs [list [dict get $pin name] $attributes $number]
            }
            library - cell {
                dict set header $group [dict get $context name]
                dict for {attribute value} $attributes { dict set header $attribute $value }
            }
        }
    } elseif {[regexp {^\s*(\w+)\s*:\s*("[^"]*"|[^;"]*?)\s*;?\s*$} $line -> attribute value]} {
        if {![llength $stack]} {
            lappend unparsed "$number: attribute outside the library"
            continue
        }
        lset stack end [dict set context attributes $attribute [string trim $value \"]]
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
        if {![llength $stack]} {
            lappend unparsed "$number: attribute outside the library"
            continue
        }
        lset stack end [dict set context attributes $attribute $value]
    } else {
        lappend unparsed "$number: $line"
    }
}
if {[llength $stack]} {
    lappend unparsed "end of file inside [dict get [lindex $stack end] group]"
}
if {[llength $unparsed]} {
    foreach entry [lrange $unparsed 0 9] { puts "  unparsed line $entry" }
    stop "[llength $unparsed] lines of $model_file not read"
}

# A table's values, one row, as numbers
proc table_row {text} {
    if {![regexp {^\s*"([^"]*)"\s*$} $text -> row]} {
        error "not one row: $text"
    }
    set numbers {}
    foreach value [split $row ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
            error "not a number: $value"
        }
        lappend numbers $value
    }
    return $numbers
}

# Linear in the load between the table's points, and along the end segments beyond them, as the timer reads it
proc table_at {index values load} {
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set segment 0
    while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
    lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Each arc as {pin kind edge}, with its scalar figure or its table over the load
set model_arcs {}
set misread {}
foreach arc $arcs {
    lassign $arc pin attributes number
    set type [expr {[dict exists $attributes timing_type] ? [dict get $attributes timing_type] : "combinational"}]
    set tables [expr {[dict exists $attributes tables] ? [dict get $attributes tables] : {}}]
    switch -- $type {
        setup_rising - hold_rising {
            set kind [lindex [split $type _] 0]
            set names {rise rise_constraint fall fall_constraint}
        }
        rising_edge {
            set kind output
            set names {rise cell_rise fall cell_fall}
        }
        min_clock_tree_path - max_clock_tree_path {
            if {![dict exists $attributes timing_sense] || [dict get $attributes timing_sense] ne "positive_unate"} {
                lappend misread "$number: $pin $type is not a positive unate clock tree path"
                continue
            }
            set kind [lindex [split $type _] 0]_clock
            set names {rise cell_rise fall cell_fall}
        }
        default {
            lappend misread "$number: $pin $type is not compared"
            continue
        }
    }
    if {$kind ni {min_clock max_clock} && (![dict exists $attributes related_pin] \
            || [dict get $attributes related_pin] ne $clock_port)} {
        lappend misread "$number: $pin $type is not related to $clock_port"
        continue
    }
    foreach {edge name} $names {
        if {![dict exists $tables $name]} continue
        lassign [dict get $tables $name] template table
        if {[catch {
            set values [table_row [dict get $table values]]
            if {$template eq "scalar"} {
                set index {0}
            } else {
                set axis [dict get $templates $template]
                if {[dict get $axis variable_1] ne "total_output_net_capacitance" || [dict exists $axis variable_2]} {
                    error "template $template is not over the output load"
                }
                set index [table_row [expr {[dict exists $table index_1] ? [dict get $table index_1] : [dict get $axis index_1]}]]
            }
            if {[llength $index] != [llength $values] || ($kind ne "output" && [llength $values] != 1)} {
                error "[llength $values] values on [llength $index] points"
            }
        } message]} {
            lappend misread "$number: $pin $type $name: $message"
            continue
        }
        dict set model_arcs [list $pin $kind $edge] [list $index $values]
    }
}
# Figures are taken in ps and loads in fF, the units of the kit's libraries.
foreach {attribute value} [list cell $block time_unit 1ps capacitive_load_unit 1,fF] {
    if {![dict exists $header $attribute] || [string map {" " ""} [dict get $header $attribute]] ne $value} {
        lappend misread "library: $attribute is not $value"
    }
}
if {[llength $misread]} {
    foreach entry [lrange $misread 0 9] { puts "  arc $entry" }
    stop "[llength $misread] timing groups of $model_file not read"
}
puts "[dict size $model_pins] pins and [dict size $model_arcs] arcs in the model"

# FLAT DESIGN
# The level's netlist with its parasitics, and for the top the bank netlists with theirs
if {$block eq "l2f_top"} {
    source [file dirname [info script]]/flat_design.tcl
} else {
    set bank_run $::env(TARGETS_BANK_RUN)
    foreach file [list $bank_run/layout/final.v $bank_run/parasitics/$corner.spef] {
        if {![file exists $file]} {
            stop "no routed bank: $file is missing"
        }
    }
    puts "bank $bank_run, corner $corner"
    source [file dirname [info script]]/libraries.tcl
    read_verilog $bank_run/layout/final.v
    if {[catch {link_design -no_black_boxes l2f_bank}]} {
        stop "$bank_run/layout/final.v does not link into l2f_bank"
    }
    read_spef $bank_run/parasitics/$corner.spef
}

# CONSTRAINTS
# The level's SDC as its model was written: no driver on the clock, the tree propagated from an ideal edge
# at the pin with no source latency.
set sdc constraints/${block}_func.sdc
puts "constraints $sdc"
set ::clock_tree_built 1
set ::views_without_clock_driver 1
# The model is written without the SDC's derates and uncertainty, which the level above applies, so they
# are set aside here too. The SDC is read again at the end to give the derates' share of each figure.
proc constrain {derates} {
    global sdc
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    if {!$derates} {
        unset_timing_derate
    }
}
constrain 0
set period [get_property [get_clocks clk] period]

# PORTS
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $clock_port} continue
    dict set ports $name [get_property $port direction]
}
set group_of {}
foreach name [dict keys $ports] {
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set group_of $name $group
                break
            }
        }
        if {[dict exists $group_of $name]} break
    }
}
set strays [lmap name [dict keys $ports] {expr {[dict exists $group_of $name] ? [continue] : $name}}]
result [expr {![llength $strays]}] "every port of $block but $clock_port is in an interface group[expr \
    {[llength $strays] ? ", but [llength $strays] are not, first [lindex $strays 0]" : ""}]"
# The supply ports stand in the model as pins without arcs, and the netlist leaves them out.
set supplies {VDD VSS}
set unknown [lmap name [dict keys $model_pins] {expr {[dict exists $ports $name] || $name eq $clock_port ? [continue] : $name}}]
set supply_arcs [lmap key [dict keys $model_arcs] {expr {[lindex $key 0] in $supplies ? $key : [continue]}}]
result [expr {![llength $supply_arcs]}] "no arc on the supply pins $supplies[expr \
    {[llength $supply_arcs] ? ", but [llength $supply_arcs] arcs, first [lindex $supply_arcs 0]" : ""}]"
set unknown [lmap name $unknown {expr {$name in $supplies ? [continue] : $name}}]
set absent [lmap name [dict keys $ports] {expr {[dict exists $model_pins $name] ? [continue] : $name}}]
result [expr {![llength $unknown] && ![llength $absent]}] "the model's pins are the ports of the netlist[expr \
    {[llength $unknown] ? ", [llength $unknown] pins not in the netlist, first [lindex $unknown 0]" : ""}][expr \
    {[llength $absent] ? ", [llength $absent] ports not in the model, first [lindex $absent 0]" : ""}]"
set inputs [get_ports [lmap {name direction} $ports {expr {$direction eq "input" ? $name : [continue]}}]]
set outputs [get_ports [lmap {name direction} $ports {expr {$direction eq "output" ? $name : [continue]}}]]

# FLAT FIGURES
# From an input: the setup and hold that its registers ask at the pin, with the data arriving at the clock
# edge. To an output: the clock-to-output time, late and early. Path ends are read at once, since the
# next search deletes them.
proc worst_slack_from {port edge side} {
    set slacks {}
    foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}
proc arrival_to {port edge side} {
    set arrivals {}
    foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend arrivals [expr {[$path data_arrival_time] * 1e12}]
    }
    return [expr {[llength $arrivals] ? [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$arrivals] : ""}]
}

proc flat_figures {input_ports output_ports} {
    global inputs outputs period
    set figures {}
    unset_output_delay $outputs
    unset_input_delay $inputs
    set_input_delay 0 -clock clk $inputs
    foreach port $input_ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set slack [worst_slack_from $port $edge max]
            if {$slack ne ""} { dict set figures [list $name setup $edge] [expr {$period - $slack}] }
            set slack [worst_slack_from $port $edge min]
            if {$slack ne ""} { dict set figures [list $name hold $edge] [expr {-$slack}] }
        }
    }
    unset_input_delay $inputs
    set_output_delay 0 -clock clk $outputs
    foreach port $output_ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set late [arrival_to $port $edge max]
            set early [arrival_to $port $edge min]
            if {$late ne ""} { dict set figures [list $name output $edge] [list $late $early] }
        }
    }

    # The tree's shortest and longest path to a register or SRAM clock pin, for a rise and a fall at the pin.
    # Spare flops have their clock pins tied, and no arrival.
    set sinks [concat [all_registers -clock_pins] \
        [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]]
    foreach edge {rise fall} {
        set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        set early {}
        set late {}
        foreach pin $sinks {
            set arrival [get_property $pin arrival_min_$edge]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend early [expr {$arrival - $offset}]
                lappend late [expr {[get_property $pin arrival_max_$edge] - $offset}]
            }
        }
        if {[llength $early]} {
            dict set figures [list clk min_clock $edge] [tcl::mathfunc::min {*}$early]
            dict set figures [list clk max_clock $edge] [tcl::mathfunc::max {*}$late]
        }
        dict set figures [list clk sinks $edge] [list [llength $early] [llength $sinks]]
    }
    return $figures
}

puts "timing [llength $inputs] inputs and [llength $outputs] outputs"
set flat [flat_figures $inputs $outputs]
foreach edge {rise fall} {
    lassign [dict get $flat [list clk sinks $edge]] clocked sinks
    puts "a $edge at $clock_port reaches $clocked of $sinks register and SRAM clock pins"
    dict unset flat [list clk sinks $edge]
}

# COMPARISON
# Output tables are read at the load that the SDC puts on the port plus the pin's own capacitance, which the
# level above counts into the load.
proc model_figure {key} {
    global model_arcs model_pins outputs
    lassign [dict get $model_arcs $key] index values
    lassign $key pin kind
    if {$kind ne "output"} {
        return [lindex $values 0]
    }
    set port [get_ports $pin]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15 \
        + [dict get $model_pins $pin capacitance]}]
    return [table_at $index $values $load]
}

# Every arc on both sides, and the worst few by the model and by flat timing compared
set kinds {setup "input setup" hold "input hold" output "clock to output"}
set clock_kinds {min_clock "clock tree, shortest" max_clock "clock tree, longest"}
set selections {}
set compared_ports {}
# Clock-to-output arcs of an early model are compared with the earliest arrivals, and the worst are the
# earliest.
proc flat_figure {key} {
    global flat side
    set figures [dict get $flat $key]
    return [lindex $figures [expr {$side eq "early" && [lindex $key 1] eq "output" ? 1 : 0}]]
}
foreach {group patterns} [concat $groups [list clock $clock_port]] {
    foreach {kind label} [expr {$group eq "clock" ? $clock_kinds : $kinds}] {
        set model_keys [lmap key [dict keys $model_arcs] {expr {[lindex $key 1] eq $kind && \
            ($group eq "clock" || [dict get $group_of [lindex $key 0]] eq $group) ? $key : [continue]}}]
        set flat_keys [lmap key [dict keys $flat] {expr {[lindex $key 1] eq $kind && \
            ($group eq "clock" || [dict get $group_of [lindex $key 0]] eq $group) ? $key : [continue]}}]
        set missing [lmap key $flat_keys {expr {[dict exists $model_arcs $key] ? [continue] : $key}}]
        set unfound [lmap key $model_keys {expr {[dict exists $flat $key] ? [continue] : $key}}]
        set compared {}
        if {![llength $missing] && ![llength $unfound]} {
            set order [expr {$side eq "early" && $kind eq "output" ? "-increasing" : "-decreasing"}]
            set by_model [lsort -real $order -index 1 [lmap key $model_keys {list $key [model_figure $key]}]]
            set by_flat [lsort -real $order -index 1 [lmap key $flat_keys {list $key [flat_figure $key]}]]
            set compared [lsort -unique [concat [lmap entry [lrange $by_model 0 $worst_count-1] {lindex $entry 0}] \
                [lmap entry [lrange $by_flat 0 $worst_count-1] {lindex $entry 0}]]]
            foreach key $compared {
                if {[dict exists $ports [lindex $key 0]]} { dict set compared_ports [lindex $key 0] 1 }
            }
        }
        set text "$group $label[expr {$side eq "early" && $kind eq "output" ? " (early)" : ""}], $corner"
        lappend selections [list $text $missing $unfound $compared]
    }
}

# The same arcs with the SDC's derates
constrain 1
set derated [flat_figures [get_ports -quiet [lmap name [dict keys $compared_ports] {expr {[dict get $ports $name] eq "input" ? $name : [continue]}}]] \
    [get_ports -quiet [lmap name [dict keys $compared_ports] {expr {[dict get $ports $name] eq "output" ? $name : [continue]}}]]]

file mkdir $::env(MODEL_REPORTS)
set report [open $::env(MODEL_REPORTS)/${block}_$corner[expr {$side eq "early" ? "_early" : ""}].tsv w]
puts $report "kind\tport\tedge\tmodel_ps\tflat_ps\tflat_early_ps\tdifference_ps\tderated_minus_flat_ps"
puts "figures without the SDC's derates and clock uncertainty, as the model is written; \"derates\" gives how far\
    they would move a compared figure; the $side clock-to-output time is compared, and the other printed beside it"
foreach selection $selections {
    lassign $selection text missing unfound compared
    if {[llength $missing] || [llength $unfound]} {
        foreach key [lrange $missing 0 4] { puts "  arc missing from the model: $key" }
        foreach key [lrange $unfound 0 4] { puts "  arc not found in flat timing: $key" }
        result 0 "$text: [llength $missing] arcs missing from the model, [llength $unfound] model arcs not found in flat timing"
        continue
    }
    if {![llength $compared]} {
        result 1 "$text: no arc, in the model or in flat timing"
        continue
    }
    set worst {}
    set worst_difference -1
    set outside 0
    set derate_share 0.0
    set early_share 0.0
    foreach key $compared {
        lassign $key pin kind edge
        set model [model_figure $key]
        lassign [dict get $flat $key] late early
        set figure [flat_figure $key]
        set difference [expr {$model - $figure}]
        set derates [expr {[lindex [dict get $derated $key] [expr {$side eq "early" && $kind eq "output"}]] - $figure}]
        set derate_share [expr {max($derate_share, abs($derates))}]
        # Each model holds one clock-to-output time a side. The other side's is printed beside it and not
        # judged: how far the early time lies under a late model, or the late time over an early one.
        if {$kind eq "output"} {
            set early_share [expr {max($early_share, abs($model - ($side eq "early" ? $late : $early)))}]
        }
        if {abs($difference) > $tolerance} { incr outside }
        if {abs($difference) > $worst_difference} {
            set worst_difference [expr {abs($difference)}]
            set worst [format "%s %s: model %.1f, flat %.1f ps" $pin $edge $model $figure]
        }
        puts [format "  %-10s %-22s %-4s model %8.1f  flat %8.1f%s  derated %+6.1f" $kind $pin $edge $model $late \
            [expr {$kind eq "output" ? [format "  early %8.1f" $early] : ""}] $derates]
        puts $report [join [list $kind $pin $edge [format %.2f $model] [format %.2f $late] \
            [expr {$kind eq "output" ? [format %.2f $early] : ""}] [format %.2f $difference] [format %.2f $derates]] \t]
    }
    if {$outside} {
        set verdict [format "%d of %d arcs more than %.1f ps off flat timing" $outside [llength $compared] $tolerance]
    } else {
        set verdict [format "%d arcs within %.1f ps" [llength $compared] $tolerance]
    }
    set early [expr {[lindex $compared 0 1] eq "output" ? [format ", %s times up to %.1f ps %s the model" \
        [expr {$side eq "early" ? "late" : "early"}] $early_share [expr {$side eq "early" ? "over" : "under"}]] : ""}]
    result [expr {!$outside}] [format "%s: %s, largest %.1f ps (%s); derates %.1f ps%s" $text $verdict \
        $worst_difference $worst $derate_share $early]
}
close $report

puts [expr {$failures ? "$title FAIL ($failures)" : "$title PASS"}]
exit [expr {$failures ? 1 : 0}]
