# TAP TILES
# The clock taps cover the cell area east of the SRAM groups in a grid of CLOCK_TAPS_X by
# CLOCK_TAPS_Y tiles. The clock tree hangs each sink on the tap of its tile, and the scan chains
# follow the same tiles.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west [expr {max($west, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set ::clock_grid [list $west $south [expr {($east - $west) / $::env(CLOCK_TAPS_X)}] \
  [expr {($north - $south) / $::env(CLOCK_TAPS_Y)}]]

# Sinks west of the cell area go to the western tiles.
proc tile_at {x y} {
  lassign $::clock_grid west south width height
  set column [expr {min($::env(CLOCK_TAPS_X) - 1, max(0, int(($x - $west) / $width)))}]
  set row [expr {min($::env(CLOCK_TAPS_Y) - 1, max(0, int(($y - $south) / $height)))}]
  return ${column}_$row
}

proc tile_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  tile_at [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# GATE CLONES
# A leaf gate whose registers spread over more than this half perimeter gets a clone in each
# further tile that holds at least this many of them. The clock tree makes the clones, and the scan
# chains need to know them beforehand.
set ::clone_spread 100.0 ;# um
set ::clone_least 16
