# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BANK ROWS
# The sign-off drop analysis draws each bank's current from the middle of its
# M5 supply pins, so the M6 and M8 straps below are laid along the middle line
# of each bank row, where that current enters the top's grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    dict set rows [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_centres [lmap row [lsort -integer [dict keys $rows]] {expr {$row / double($dbu)}}]
set row_pitch [expr {[lindex $row_centres 1] - [lindex $row_centres 0]}]
set row_offset [expr {[lindex $row_centres 0] - $core_y}]

# STANDARD CELL RAILS AND TOP STRAPS
# Rails exist only where rows do, in the spine, the channels and the edge
# strips. M5 straps stop at the bank keep-outs, M6 and above cross the banks.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# One M6 pair on the middle line of each bank row, VSS below and VDD above.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.072 -pitch $row_pitch \
  -offset [expr {$row_offset - 0.58}] -number_of_straps 2

# M8 straps at a twelfth of the row pitch, so that a pair lies on the middle
# line of both rows.
set m8_pitch [expr {$row_pitch / 12}]
add_pdn_stripe -grid top -layer M8 -width 0.9 -spacing 0.5 -pitch $m8_pitch \
  -offset [expr {fmod($row_offset - 1.15, $m8_pitch)}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing, so space the cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK SUPPLY PINS
# The banks bring VDD and VSS out as M5 straps. The M6 straps of the top grid
# cross them, and this grid adds the vias.
define_pdn_grid -macro -cells l2f_bank -name bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M5 M6}
