source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The round times the routed top with the SPEF that sign-off extracted from it,
# one for each corner. The scan enable is left free, as in the flow, so that
# shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# BANK INPUTS
# The bank's model leaves out the 5% derate of the bank's own input paths and
# clock tree, which flat timing of both levels applies, so a setup check at a
# bank input reads better here than flat (by 23 ps at u_bank7/req_addr[2] in
# run l2f_top_repair_3). Those checks take 25 ps more setup uncertainty in
# the rounds, and the written SDC leaves it out.
set_clock_uncertainty -setup [expr {30 + 25}] [get_pins u_bank*/clk]
source $::env(LAYER_PARASITICS_FILE)
foreach {corner spef} $::env(ECO_PARASITICS) {
  read_spef -corner $corner $spef
}
source $::env(TOP_FLOW_LIB)/timing_reports.tcl
report_corner_timing $::env(REPORTS_DIR)/5_4_eco_before.rpt

# PIN PLACES BEFORE
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] \
      {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] $places
  }
  return $pins
}

remove_fillers

# NET NAMES
# A net named like an instance stops netlist readers, and the spare cells'
# tie nets were once named like their tie cells. Such a net takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
# REPAIR
# As in the bank's round: slew is mended on the extracted wires by sizing
# drivers up, a step a round, and not by repair_design, whose buffers are timed
# with no wire. A net of fewer than four loads that still misses slew behind
# its strongest driver gets one repeater at the middle of its routed wire (the
# spine's writeback data to the north pins run through a channel and the edge
# strip on M2 to M4). A clock leaf whose farthest registers see over 60 ps at
# the slow corner, which is over sign-off's clock slew limit at the typical
# one, hands those registers and any within 6 ps of the limit to a copy of its
# driver. A net inside the tree that still misses slew behind the strongest
# buffer hands the farther half of its loads to a copy of its driver (the
# clean rebuild's quarter net clknet_2_2_0_clk_quarter2 kept 15 leaf buffers at
# up to 175.5 ps behind a BUFx24). Setup and hold are then taken to 5 ps, on
# the bank's in-context models, which see the clock slew that the top's tree
# gives at the bank's clk pin. Only new and resized cells
# may move. Every other cell is locked around legalisation, so that the routing
# around it stays.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 5
source $::env(TOP_FLOW_LIB)/extracted_slew.tcl
source $::env(TOP_FLOW_LIB)/split_loads.tcl
source $::env(TOP_FLOW_LIB)/clock_leaf_split.tcl

# ROUNDS
# A round's new routes move the paths near them by some picoseconds, which
# can take a path that the repair left at its margin below zero. After each
# round the top is extracted again in this session, as the flow's
# extraction session does, and a further round runs while a corner's worst
# setup or hold slack is under ECO_RESTART_SLACK (ps), up to ECO_ROUNDS
# rounds. Every round takes the same steps; the splits and sizing find
# nothing to do where the slews are met.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set restart_slack [expr {[info exists ::env(ECO_RESTART_SLACK)] ? $::env(ECO_RESTART_SLACK) : 2}]
define_process_corner -ext_model_index 0 X

proc worst_corner_slack {} {
  set worst {}
  foreach corner [sta::scenes] {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    source $::env(TOP_FLOW_LIB)/cut_resistance.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_round$round.spef
    write_spef $spef
    foreach {corner -} $::env(ECO_PARASITICS) {
      read_spef -corner $corner $spef
    }
    report_corner_timing $::env(REPORTS_DIR)/5_4_eco_round${round}_before.rpt
    set worst [worst_corner_slack]
    if {$worst >= $restart_slack} {
      utl::info FLW 936 [format "ECO round %d not needed: worst slack %.2f ps." $round $worst]
      break
    }
    utl::info FLW 937 [format "ECO round %d: worst slack %.2f ps." $round $worst]
  }
  set before [net_pins $block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Incremental global routing starts before the first edit, so that it routes
  # every net that the round makes or changes. Started after the copy and the
  # repeater, it left their new nets without a route, and the detailed router
  # then passed over them.
  global_route -start_incremental
  split_slow_clock_leaves 60 6
  for {set step 1} {$step <= 3} {incr step} {
    if {![size_up_slew_drivers]} break
  }
  split_slow_clock_tree_nets
  repeat_long_wires BUFx12f_ASAP7_75t_L
  if {[catch {repair_timing_helper -max_buffer_percent 1} message]} {
    utl::warn FLW 978 "ECO timing repair stopped at its buffer cap: $message"
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires, so that the router lays
  # them again.
  set rerouted 0
  dict for {name places} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  utl::info FLW 940 "ECO round $round: $rerouted nets to route again."
  global_route -end_incremental
  if {$rerouted == 0} {
    break
  }

  # Every net of two pins or more must have wires or a global route before the
  # detailed router starts, since it passes over a net with neither.
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 942 "[llength $unguided] nets have neither wires nor a global route: [lrange $unguided 0 9]"
  }

  # ROUTE
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  if {$round > 1} {
    set drc_report $::env(REPORTS_DIR)/5_4_eco_round${round}_drc.rpt
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {![design_is_routed -verbose]} {
    utl::error FLW 941 "ECO round $round left nets without a route."
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
unset_clock_uncertainty -setup [get_pins u_bank*/clk]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
