set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

# Names of the ports that match any of the patterns.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# WEST
# Each lane's streams enter on its own half, with the frame start between them. The pins run on M6
# (IO_PLACER_H) over the SRAM groups.
set frame_half 6.0
set lane0_start [expr {$centre_y + $frame_half}]
set lane1_end [expr {$centre_y - $frame_half}]
set_io_pin_constraint -pin_names [ports_like {in_trk0_* in_clu0_*}] -region left:$lane0_start-$die_height
set_io_pin_constraint -pin_names [ports_like {in_trk1_* in_clu1_*}] -region left:0-$lane1_end
set_io_pin_constraint -pin_names [ports_like {in_start in_tag*}] -region left:$lane1_end-$lane0_start

# NORTH
# Over the east half, where the neutral scheduler and projection sit.
set_io_pin_constraint -pin_names [ports_like {pu_*}] -region top:$centre_x-$die_width

# EAST
set_io_pin_constraint -pin_names [ports_like {met_*}] -region right:*

# SOUTH
# The bus, fabric clock, resets and scan east of the SRAM groups, and clk at the middle.
set group_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set group_east [expr {max($group_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set south_start [expr {$group_east + 4.0}]
set_io_pin_constraint -pin_names [ports_like {h* rst_n scan_* test_mode}] -region bottom:$south_start-$die_width
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $centre_x 0] -force_to_die_boundary
