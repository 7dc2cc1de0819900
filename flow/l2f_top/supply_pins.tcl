# FEED POINTS
# The chip's supply mesh above the block lands on the M9 straps along lines
# 43.2 um apart, placed symmetrically about the middle of the die. Each landing
# is a supply pin of 1.6 x 1.6 um, so the pins are where the chip feeds the
# grid and the drop analysis feeds it only there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set line_pitch [expr {round(43.2 * $dbu)}]
set half_pin [expr {round(0.8 * $dbu)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9} continue
      set first_line [expr {$middle - $line_pitch / 2}]
      set below [expr {($first_line - [$box yMin] - $half_pin) / $line_pitch}]
      for {set y [expr {$first_line - $below * $line_pitch}]} {$y + $half_pin <= [$box yMax]} {incr y $line_pitch} {
        odb::dbBox_create $pin $m9 [$box xMin] [expr {$y - $half_pin}] [$box xMax] [expr {$y + $half_pin}]
        incr count
      }
    }
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 990 "$name: $count feed pins on M9"
}
