set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and clock them well ahead of the
# flops. Their clock pins come off here and go onto the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [$inst getName]
    $pin disconnect
  }
}

# CLOCK GATES
# Synthesis leaves the gates in RVT. They move to SLVT, as the clock buffers are.
foreach inst [$block getInsts] {
  if {[regsub {^(ICGx[0-9a-z]+_ASAP7_75t_)R$} [[$inst getMaster] getName] {\1SL} faster]} {
    $inst swapMaster [$db findMaster $faster]
  }
}

# CELL AREA
# The taps cover the rows east of the SRAM groups.
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west [expr {max($west, [[$inst getBBox] xMax] / double($dbu))}]
  }
}

# A clock buffer at a place, driven by a net, driving a new net of the given name.
set ::clock_buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::clock_buffer_master ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# TRUNK
# A buffer at the pin in the middle of the south edge drives the trunk up to the centre of the
# cell area, where the H-tree starts.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set pin_box [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] getBox]
set trunk [clock_buffer clock_trunk [expr {[$pin_box xMin] / double($dbu)}] $south $clock_net]
set hand_built [list $clock_net $trunk]

# H-TREE
# Each level halves the tiles, across the wider side first, and puts a buffer at the centre of
# each new tile. The buffers of the last level are the taps.
set columns $::env(CLOCK_TAPS_X)
set rows $::env(CLOCK_TAPS_Y)
set tiles [list [list $trunk [expr {($west + $east) / 2.0}] [expr {($south + $north) / 2.0}] \
  [expr {$east - $west}] [expr {$north - $south}] 1 1]]
set level 0
while {[lindex $tiles 0 5] < $columns || [lindex $tiles 0 6] < $rows} {
  incr level
  set split_x [expr {[lindex $tiles 0 5] < $columns && ([lindex $tiles 0 6] >= $rows || [lindex $tiles 0 3] >= [lindex $tiles 0 4])}]
  set next {}
  set index 0
  foreach tile $tiles {
    lassign $tile net x y width height across up
    foreach side {-1 1} {
      if {$split_x} {
        set child [list [expr {$x + $side * $width / 4.0}] $y [expr {$width / 2.0}] $height [expr {2 * $across}] $up]
      } else {
        set child [list $x [expr {$y + $side * $height / 4.0}] $width [expr {$height / 2.0}] $across [expr {2 * $up}]]
      }
      set output [clock_buffer clock_h${level}_$index [lindex $child 0] [lindex $child 1] $net]
      lappend hand_built $output
      lappend next [concat [list $output] $child]
      incr index
    }
  }
  set tiles $next
}

# SINKS TO TAPS
# Every clock gate and ungated flop joins the tap of its tile. Sinks west of the cell area go to
# the western taps.
set tile_width [expr {($east - $west) / $columns}]
set tile_height [expr {($north - $south) / $rows}]
set taps {}
foreach tile $tiles {
  lassign $tile net x y
  dict set taps [expr {int(($x - $west) / $tile_width)}],[expr {int(($y - $south) / $tile_height)}] $net
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set column [expr {min($columns - 1, max(0, int(([$box xCenter] / double($dbu) - $west) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(([$box yCenter] / double($dbu) - $south) / $tile_height)))}]
  $iterm disconnect
  $iterm connect [dict get $taps $column,$row]
}
puts "Clock taps: [dict size $taps], [llength $sinks] sinks, $level levels below the trunk"

# FABRIC CLOCK
set bus_net [[$block findBTerm hclk] getNet]
set bus_sinks [$bus_net getITerms]
set pin_box [[lindex [[lindex [[$block findBTerm hclk] getBPins] 0] getBoxes] 0] getBox]
set bus_trunk [clock_buffer clock_bus_trunk [expr {[$pin_box xMin] / double($dbu)}] $south $bus_net]
foreach iterm $bus_sinks {
  $iterm disconnect
  $iterm connect $bus_trunk
}
lappend hand_built $bus_net $bus_trunk

# The hand-built buffers and the nets between them stay as they are. The builder then fills in
# below the taps and behind the clock gates, and balances all of it from the port. The tap nets are
# left open for it.
foreach net $hand_built {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach net $hand_built {
  if {$net ni [dict values $taps] && $net ne $bus_trunk} {
    $net setDoNotTouch 1
  }
}
