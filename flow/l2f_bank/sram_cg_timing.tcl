# One corner a session, as sign-off times it: with several loaded, a generated or gated clock's latency mixes
# the corners.
read_db $::env(SRAM_CG_TIMING_ODB)
foreach library $::env($::env(SRAM_CG_TIMING_LIBS)) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# As flow/lib/extract.tcl does. The extraction annotates no net until its SPEF is read back.
source $::env(FLOW_LIB_DIR)/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SRAM_CG_TIMING_REPORT).spef
read_spef $::env(SRAM_CG_TIMING_REPORT).spef

# {late early}: arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals {}
    foreach side {max min} {
        set found ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\^ \(clock prop\)} [$path tag]]} {
                set found [format %.1f [expr {[$path arrival] * 1e12}]]
            }
        }
        $paths finish
        if {$found eq ""} {
            utl::error FLW 990 "No clock arrives at $pin."
        }
        lappend arrivals $found
    }
    return $arrivals
}

# Worst slack in ps of the paths that the arguments select, or "none"
proc worst_slack {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.1f $worst]
}

set rams [get_cells -filter "ref_name == fakeram_256x64" *]
set ram_inputs {}
foreach pin [get_pins -of_objects $rams -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend ram_inputs $pin
    }
}
set enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    if {[string match *u_sram/clock_gate [get_full_name $gate]]} {
        lappend enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    }
}

set report [open $::env(SRAM_CG_TIMING_REPORT) w]
puts $report "corner $::env(SRAM_CG_TIMING_LIBS)"
foreach ram $rams {
    lassign [clock_arrival [get_full_name $ram]/clk] late early
    puts $report "arrival [get_full_name $ram]/clk late $late early $early"
}
foreach side {max min} {
    puts $report "worst $side all [worst_slack -path_delay $side]"
    puts $report "worst $side into_srams [worst_slack -path_delay $side -to $ram_inputs]"
    puts $report "worst $side out_of_srams [worst_slack -path_delay $side -from $rams]"
    if {[llength $enables]} {
        puts $report "worst $side into_gate_enables [worst_slack -path_delay $side -to $enables]"
    }
}
close $report

sta::redirect_file_append_begin $::env(SRAM_CG_TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach side {max min} {
    report_checks -path_delay $side -to $ram_inputs -fields {slew cap} -digits 1
    report_checks -path_delay $side -from $rams -fields {slew cap} -digits 1
    if {[llength $enables]} {
        report_checks -path_delay $side -to $enables -fields {slew cap} -digits 1
    }
    report_checks -path_delay $side -fields {slew cap} -digits 1
}
sta::redirect_file_end

# Insertion and spread over the flops and the SRAM clock pins
source $::env(FLOW_LIB_DIR)/timing_reports.tcl
report_clock_insertion $::env(SRAM_CG_TIMING_REPORT).insertion
