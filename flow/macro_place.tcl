# SRAM GROUPS
# Lane 0 takes the north half of the core and lane 1 the south half, mirrored about the centre line.
# Each lane's four banks stand as a 2 by 2 group at the west end, turned MY so that their pins on
# the left edge face the lane's logic. Within a lane the track pair (banks 0 and 1) lies against the
# outer core edge and the cluster pair (banks 2 and 3) nearer the centre line, where the other
# lane writes its copies. The ping-pong partners sit side by side, with a routing channel of two
# halos between the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]

set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel [expr {2 * $halo}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "expected 8 SRAM banks, found [llength $srams]"
}

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
    error "SRAM $name has no bank index"
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set lane [expr {$bank / 4}]
  set column [expr {$bank % 2}]
  set outer [expr {($bank % 4) < 2}]

  # Place in the north half, then mirror lane 1 about the centre line.
  set x [expr {$core_left + $column * ($width + $channel)}]
  if {$outer} {
    set y [expr {$core_top - $height}]
  } else {
    set y [expr {$core_top - 2 * $height - 2 * $halo}]
  }
  if {$y < $centre_y} {
    error "the SRAM group of a lane does not fit in half of a core [expr {$core_top - $core_bottom}] um tall"
  }
  if {$lane == 1} {
    set y [expr {2 * $centre_y - $y - $height}]
  }

  # place_macro moves the SRAM onto the routing tracks, so that its M4 pins can be reached. Whole
  # track steps then bring it back inside the core where that moved it out.
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  $inst setPlacementStatus PLACED
  set step [expr {round($track_pitch * $dbu)}]
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setLocation $x_dbu [expr {$y_dbu - $step}]
  }
  while {[[$inst getBBox] yMin] < [$core yMin]} {
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setLocation $x_dbu [expr {$y_dbu + $step}]
  }
  $inst setPlacementStatus LOCKED

  # The halo is a placement blockage, so that global placement keeps cells out of it too.
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
  puts [format "%-32s bank %d lane %d at (%.3f, %.3f) %s" $name $bank $lane \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
