set failures 0
proc result {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}

# Hold repair names each buffer it adds hold<N>, and its log gives the count of every round. The top's own
# rounds after the tree name theirs hold_pin_<round>_<N>.
proc logged_hold_buffers {folder} {
    set inserted 0
    set rounds 0
    foreach log [glob -nocomplain $folder/*.log] {
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers\.} $line -> count]} {
                incr inserted $count
                incr rounds
            } elseif {[regexp {FLW-0976\] Hold round \d+: a buffer in front of (\d+) pins\.} $line -> count]} {
                incr inserted $count
                incr rounds
            } elseif {[regexp {RSZ-0033\] No hold violations found\.} $line]} {
                incr rounds
            }
        }
        close $channel
    }
    return [list $rounds $inserted]
}

# LEVELS
# A bank counts once for each of its eight instances.
set block_hold 0.0
set block_cells 0.0
set levels_read 0
foreach {level copies odb logs} [list \
        l2f_bank 8 $::env(TARGETS_BANK_ODB) $::env(TARGETS_BANK_LOGS) \
        l2f_top 1 $::env(TARGETS_TOP_ODB) $::env(TARGETS_TOP_LOGS)] {
    if {![file exists $odb]} {
        result 0 "$level: no database $odb"
        continue
    }
    lassign [logged_hold_buffers $logs] rounds logged
    if {$rounds == 0} {
        result 0 "$level: no hold repair in the flow logs under $logs"
        continue
    }

    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        result 0 "$level: $odb holds [$block getName]"
        odb::dbDatabase_destroy $db
        continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set misnamed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold(\d+|_pin_\d+_\d+)$} [lindex [split [$inst getName] /] end]]} {
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                set hold_area [expr {$hold_area + $area}]
                incr hold_count
            } else {
                lappend misnamed [$inst getName]
            }
        }
    }
    odb::dbDatabase_destroy $db

    puts "$level: $odb"
    result [expr {[llength $misnamed] == 0}] "$level: every hold<N> instance is a buffer or delay cell[expr \
        {[llength $misnamed] ? ", but [llength $misnamed] are not, first [lindex $misnamed 0]" : ""}]"
    # Later repair may remove a few, but a database with none of the logged buffers is not the one repaired.
    result [expr {$logged == 0 || $hold_count > 0}] \
        "$level: $hold_count hold buffers in the database, $logged inserted in $rounds rounds of hold repair"
    set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
    result [expr {$share < 10.0}] [format "%s: hold buffers %.1f um2 of %.1f um2 of standard cells, %.2f%% (must be under 10%%)" \
        $level $hold_area $cell_area $share]
    set block_hold [expr {$block_hold + $copies * $hold_area}]
    set block_cells [expr {$block_cells + $copies * $cell_area}]
    incr levels_read
}

# WHOLE BLOCK
if {$levels_read == 2} {
    set share [expr {100.0 * $block_hold / $block_cells}]
    result [expr {$share < 10.0}] [format "block (8 banks and top): hold buffers %.1f um2 of %.1f um2, %.2f%% (must be under 10%%)" \
        $block_hold $block_cells $share]
} else {
    result 0 "block: not judged, a level is missing"
}

puts [expr {$failures ? "HOLD BUFFER SHARE FAIL ($failures)" : "HOLD BUFFER SHARE PASS"}]
exit [expr {$failures ? 1 : 0}]
