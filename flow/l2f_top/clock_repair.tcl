global block db
set block [ord::get_db_block]
set db [ord::get_db]

# Late arrival of the rising clock edge at each pin, in ps, for one corner.
proc clock_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $arrivals
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# The bank's own tree, from the clock tree path arcs of its Liberty view:
# the earliest and the latest register behind the clk pin.
proc bank_tree {corner} {
  set library $::env(TOP_BANK_LIB_$corner)
  set channel [open $library]
  set text [read $channel]
  close $channel
  set tree {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;[^v]*values\("([0-9.]+)"} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 971 "$library has no ${side}_clock_tree_path arc on clk"
    }
    lappend tree $value
  }
  return $tree
}

proc report_clock {title} {
  global block
  set report [open $::env(REPORTS_DIR)/4_clock_insertion.rpt a]
  puts $report "\n$title"
  puts $report [format "%-8s %-22s %8s %8s %8s %8s" corner sinks min mean max count]
  foreach corner {WC BC} {
    set tree [bank_tree $corner]
    set all {}
    for {set index 0} {$index < 8} {incr index} {
      set arrival [lindex [clock_arrivals [get_pins u_bank$index/clk] $corner] 0]
      set low [expr {$arrival + [lindex $tree 0]}]
      set high [expr {$arrival + [lindex $tree 1]}]
      lappend all $low $high
      puts $report [format "%-8s %-22s %8.1f %8.1f %8.1f" $corner "u_bank$index/clk" $arrival $arrival $arrival]
      puts $report [format "%-8s %-22s %8.1f %8.1f %8.1f" $corner "u_bank$index registers" $low \
        [expr {($low + $high) / 2}] $high]
    }
    foreach {index pins} [quarter_registers] {
      set values [clock_arrivals $pins $corner]
      if {![llength $values]} continue
      lappend all {*}$values
      puts $report [format "%-8s %-22s %8.1f %8.1f %8.1f %8d" $corner "top registers $index" \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $report [format "%-8s %-22s %8.1f %8s %8.1f   skew %.1f" $corner "every register" $low "" $high \
      [expr {$high - $low}]]
  }
  close $report
}

# Register clock pins of the top by tap, the tap that the tree builder hung
# them on.
proc quarter_registers {} {
  global block
  set quarters {}
  for {set index 0} {$index < 4} {incr index} {
    dict set quarters $index {}
  }
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "l2f_bank"} continue
    # Spare flops hold their clock pin at a tie cell.
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    set index [quarter_of [$iterm getNet]]
    if {$index ne ""} {
      dict lappend quarters $index $pin
    }
  }
  return $quarters
}

# Walks up the clock tree from a net to the tap that feeds it.
proc quarter_of {net} {
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[regexp {^clock_quarter(\d)$} [[$driver getInst] getName] -> index]} {
      return $index
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Puts a buffer between a clock net and some of its loads, placed beside the
# net's driver.
proc insert_clock_buffer {loads cell name} {
  global block db
  set net [[lindex $loads 0] getNet]
  set driver [[$net getFirstOutput] getInst]
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The loads that a delay cell goes in front of: for the top's registers, what
# the tap's register root drives; for the banks, their clk pins.
proc delay_loads {index side} {
  global block
  if {$side eq "top"} {
    set net [[[$block findInst clock_quarter$index] findITerm Y] getNet]
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l2f_bank"} continue
    set pin [$inst findITerm clk]
    if {[tap_of [$pin getNet]] == $index} {
      lappend loads $pin
    }
  }
  return $loads
}

proc tap_of {net} {
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^clock_tap(\d)$} [$driver getName] -> index]} {
      return $index
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# CLOCK TIMING
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $::env(REPORTS_DIR)/4_clock_insertion.rpt
report_clock "after the tree"

# TREE NETS OVER THE SLEW LIMIT
# The tree builder can leave a net inside the tree over the design's slew
# limit behind its strongest buffer: in the release 1.0 build, the quarter net
# clknet_2_2_0_clk_quarter2 drove 19 leaf buffers, 15 of them over 150 ps at
# SS from this stage to the end (175.5 ps after routing). Such a net hands the
# farther half of its loads to a copy of its driver before the banks are
# matched, so that the balancing below sees the new branch.
source $::env(TOP_FLOW_LIB)/extracted_slew.tcl
source $::env(TOP_FLOW_LIB)/clock_leaf_split.tcl
if {[split_slow_clock_tree_nets]} {
  detailed_placement
  estimate_parasitics -placement
  report_clock "after splitting tree nets"
}

# TOP REGISTERS AGAINST THE BANKS
# The banks' registers sit a bank tree below their clk pins, and the top's
# registers on each tap must match them. Every tap's registers and banks are
# brought to the latest of their means at the slow corner, with delay cells at
# the root of a register tree or in front of a pair of bank pins, until each
# is within half a cell of it.
proc tap_means {} {
  global block
  set bank_mean [mean [bank_tree WC]]
  set means {}
  foreach {index pins} [quarter_registers] {
    set banks [lmap pin [delay_loads $index bank] {
      expr {[lindex [clock_arrivals [get_pins [[$pin getInst] getName]/clk] WC] 0] + $bank_mean}
    }]
    dict set means $index top [expr {[llength $pins] ? [mean [clock_arrivals $pins WC]] : ""}]
    dict set means $index bank [mean $banks]
  }
  return $means
}

set means [tap_means]
set target 0.0
dict for {index sides} $means {
  dict for {side value} $sides {
    if {$value ne ""} {
      set target [expr {max($target, $value)}]
    }
  }
}
set cells {}
foreach side {top bank} {
  dict for {index sides} $means {
    set before [dict get $sides $side]
    if {$before eq ""} continue
    set step 0
    set gain 25.0
    while {$target - $before > $gain / 2 && $step < $::env(TOP_CLOCK_DELAY_LIMIT)} {
      insert_clock_buffer [delay_loads $index $side] $::env(TOP_CLOCK_DELAY_CELL) clock_${side}_delay${index}_$step
      estimate_parasitics -placement
      set after [dict get [tap_means] $index $side]
      set gain [expr {max($after - $before, 1.0)}]
      set before $after
      incr step
    }
    dict set cells $index $side $step
    dict set means $index $side $before
  }
}
dict for {index sides} $means {
  utl::info FLW 972 [format "Tap %d: top registers at %.1f ps after %d delay cells, bank registers at %.1f ps after %d (SS)." \
    $index [dict get $sides top] [dict get $cells $index top] [dict get $sides bank] [dict get $cells $index bank]]
}
detailed_placement
estimate_parasitics -placement
report_clock "after balancing"

# USEFUL SKEW AT THE WRITEBACK PICK
# The pick registers take the snoop table's search and depart signals late in
# the cycle, behind bank outputs and the snoop table's compare (-6.6 ps at
# global route on trial views, -16.6 ps after routing in route 4), while every
# path out of them had more than 170 ps to spare. Their clock is delayed by
# about 30 ps at SS, one delay cell at a time on each of their leaf nets.
set pick_pins [get_pins u_wb_buffer/oldest_q*/CLK]
set pick_before [mean [clock_arrivals $pick_pins WC]]
set pick_after $pick_before
for {set step 0} {$step < 3 && $pick_after - $pick_before < 30.0} {incr step} {
  set leaf_loads {}
  foreach pin $pick_pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaf_loads [[$iterm getNet] getName] $iterm
  }
  set leaf 0
  dict for {net loads} $leaf_loads {
    insert_clock_buffer $loads $::env(TOP_CLOCK_DELAY_CELL) clock_pick_delay${step}_$leaf
    incr leaf
  }
  estimate_parasitics -placement
  set pick_after [mean [clock_arrivals $pick_pins WC]]
}
utl::info FLW 979 [format "Pick registers clocked at %.1f ps, %.1f ps later than the tree left them, after %d delay cells (SS)." \
  $pick_after [expr {$pick_after - $pick_before}] $step]
detailed_placement
estimate_parasitics -placement
report_clock "after the pick's delay"

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the top's registers, so the
# SDC is read again now that the tree stands. scan_en is timed free again, as
# after the scan swap, and kept out of setup as in the layer settings.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_false_path -setup -from [get_ports $::env(SCAN_ENABLE_PORT)]

# INPUT BUFFERS
# Hold repair leaves a net alone when a port drives it, and the chain heads and
# some snoop inputs reached their flops straight from the pin. Every input
# whose net reaches anything but one buffer gets a buffer beside its pin.
set added 0
set input_buffer [$db findMaster BUFx2_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $input_buffer input_${name}_buffer]
  set net [odb::dbNet_create $block input_${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
detailed_placement
utl::info FLW 975 "$added input ports buffered."
estimate_parasitics -placement

# Hold repair stalls on a few scan-in endpoints that it will not buffer, and
# then adds a useless buffer every iteration until it reaches its buffer cap,
# so the cap is set a little above what the tree needs (about 200 buffers)
# and reaching it is not an error. What is left gets a buffer in front of the
# pin, one a round.
repair_design_helper
if {[catch {repair_timing_helper -max_buffer_percent 2} message]} {
  utl::warn FLW 977 "Hold repair stopped at its buffer cap: $message"
}
detailed_placement
estimate_parasitics -placement

# A buffer in front of a pin also delays its setup paths, so pins with less
# than 40 ps of setup slack keep their hold short of the margin.
proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    lappend endpoints [$path pin]
  }
  # Setup slack is read once the paths are no longer held, since reading it
  # can update the timing graph under them.
  set pins {}
  set kept 0
  foreach pin $endpoints {
    if {[get_property $pin slack_max] < 40.0} {
      incr kept
      continue
    }
    lappend pins $pin
  }
  if {$kept} {
    utl::info FLW 974 "$kept pins under the hold margin keep their paths for setup."
  }
  return $pins
}

set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
for {set round 1} {$round <= 4} {incr round} {
  set pins [hold_endpoints $::env(HOLD_SLACK_MARGIN)]
  if {![llength $pins]} break
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set name hold_pin_${round}_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $delay_cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 976 "Hold round $round: a buffer in front of [llength $pins] pins."
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock "after repair"

# TIMING REPORT
set report $::env(REPORTS_DIR)/4_clock_timing.rpt
report_tns -max > $report
report_tns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner [sta::scenes] {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
}
