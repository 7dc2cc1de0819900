# BLOCK VIEWS FOR THE LEVEL ABOVE
# One corner a session: with several corners loaded the timing model takes the slow clock-to-output at
# every corner. The SDC is read with views_without_clock_driver set, so that it leaves the driver off clk,
# which the model would otherwise count into every arc.
read_db $::env(VIEW_ODB)
# VIEW_BLOCK_LIBS adds the models of hard blocks inside, at the same corner.
set libraries $::env($::env(VIEW_LIBS_VAR))
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
    lappend libraries {*}$::env(VIEW_BLOCK_LIBS)
}
foreach library $libraries {
    read_liberty $library
}

# HAND-OFF NOTE
# With VIEW_SOURCE_NAME set, each file written here names this script and that database.
source [file dirname [info script]]/file_note.tcl
set note ""
if {[info exists ::env(VIEW_SOURCE_NAME)]} {
    set note "Written by flow/lib/[file tail [info script]] from $::env(VIEW_SOURCE_NAME)"
}

# A routed block is modelled with its clock tree and extracted wires, so that every arc holds the tree's
# insertion delay. An unrouted one has an ideal clock and wires estimated from placement.
# A block with its tree but not yet routed (VIEW_CLOCK_TREE=1) keeps its tree with estimated wires, for
# trial runs of the level above.
set routed [design_is_routed]
# The hand-off takes routed databases only (VIEW_REQUIRE_ROUTED). A database with one net left without a
# route would otherwise be modelled with estimated wires and an ideal clock.
if {[info exists ::env(VIEW_REQUIRE_ROUTED)] && !$routed} {
    design_is_routed -verbose
    utl::error FLW 983 "$::env(VIEW_ODB) is not routed in full, and the hand-off models only routed databases"
}
set tree [expr {$routed || [info exists ::env(VIEW_CLOCK_TREE)]}]
set ::clock_tree_built $tree
set ::views_without_clock_driver 1
read_sdc $::env(VIEW_SDC)
# An in-context model (VIEW_CLOCK_TRANSITION, in ps) sees the clock slew that the level above gives at clk.
# The block's first tree buffer is then slower than behind an ideal edge, and every arc from clk moves with
# it (about 10 ps at SS for the bank behind the top's 33 ps).
if {[info exists ::env(VIEW_CLOCK_TRANSITION)]} {
    set_input_transition $::env(VIEW_CLOCK_TRANSITION) [get_ports clk]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    source [file dirname [info script]]/cut_resistance.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # The extraction annotates no net until its SPEF is read back. Without
    # this the model held no wire at all, and the tree read 60 ps short.
    set spef $::env(RESULTS_DIR)/$::env(VIEW_NAME).spef
    if {[info exists ::env(VIEW_SPEF)]} {
        set spef $::env(VIEW_SPEF)
    }
    write_spef $spef
    if {$note ne ""} {
        prepend_line $spef "// $note"
    }
    read_spef $spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]
# Without VIEW_LIB the session writes the parasitics and the abstract only (the top, whose model is written
# from flat timing of both levels by flow/lib/write_flat_model.tcl).
if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIB)
    source [file dirname [info script]]/model_pin_slew.tcl
    finish_model $::env(VIEW_LIB) $::env(VIEW_PIN_SLEW) $note
}

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    if {$note ne ""} {
        prepend_line $::env(VIEW_LEF) "# $note"
    }
}
