set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/leakage_log.tcl
log_leakage "before the tree"

# SRAM CLOCK PINS
# The tree builder would put SRAMs on the port's net on a tree of their own and clock them well ahead
# of the flops. Their clock pins come off here and go onto the register tree once it stands. An SRAM
# behind a clock gate stays on its gate's net and is balanced like the gate's registers.
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq $clock_net} {
      lappend ::sram_clock_pins [$inst getName]
      $pin disconnect
    }
  }
}

# CLOCK GATES
# Placement repair sizes the gates up to drive their whole register load, which the tree builder
# takes over. Every gate goes back to the smallest size, so that the taps drive small clock pins,
# and to LVT, because a gate leaks in every cycle.
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# UNIT GATES
# A unit gate stops the clock of a whole unit ahead of its leaf gates and stands where a group buffer
# would, so it has to be about as fast. ICGx2 LVT took 58 ps on average and up to 90 ps with ten
# gate pins, against 28 ps for a group buffer, and held the whole tree back. ICGx5 SLVT with at most
# eight gate pins takes about 40 ps, and its clock pin costs no more than the smaller gate's.
set unit_master [$db findMaster ICGx5_ASAP7_75t_SL]
set ::unit_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_unit_gate* [$inst getName]]} {
    $inst swapMaster $unit_master
    lappend ::unit_gates $inst
  }
}

source $::env(PROJECT_DIR)/flow/clock_grid.tcl

# A clock buffer at a place, driven by a net, driving a new net of the given name.
set ::clock_buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
proc clock_buffer {name x y input {master ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$master eq ""} {
    set master $::clock_buffer_master
  }
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# GATE CLONES
# A gate whose registers spread over more than 100 um (half the perimeter of their box) gets a clone
# in each further tile that holds at least sixteen of them, so that no large gated branch has to
# cross the die. The clones share the gate's enables. A clone costs about 2 uW in every cycle (its
# clock pin, its share of the net above and its own internal power), about what the longer branch
# to fewer than sixteen registers costs while its gate is open, so smaller branches are left whole.

# The spare flops come off their leaf clocks while the gates are cloned, so that they never make a
# gate look spread out, and then join the nearest leaf clock that stays closed at idle.
source $::env(PROJECT_DIR)/flow/spare_clock.tcl
foreach flop [spare_flops] {
  [$flop findITerm CLK] disconnect
}

set clock_net [[$block findBTerm clk] getNet]
set leaf_clock_nets [list $clock_net]
foreach unit $::unit_gates {
  lappend leaf_clock_nets [[$unit findITerm GCLK] getNet]
}
set clones 0
foreach iterm [concat {*}[lmap net $leaf_clock_nets { $net getITerms }]] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $::unit_gates $gate] >= 0 || ![$iterm isInputSignal]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set by_tile {}
  set xs {}
  set ys {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      dict lappend by_tile [tile_of [$load getInst]] $load
      lappend xs [[[$load getInst] getBBox] xCenter]
      lappend ys [[[$load getInst] getBBox] yCenter]
    }
  }
  if {[dict size $by_tile] < 2} {
    continue
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$spread <= $::clone_spread} {
    continue
  }
  set home ""
  set most 0
  dict for {tile loads} $by_tile {
    if {[llength $loads] > $most} {
      set home $tile
      set most [llength $loads]
    }
  }
  dict for {tile loads} $by_tile {
    if {$tile eq $home || [llength $loads] < $::clone_least} {
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$tile]
    set x 0
    set y 0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    $clone setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block [$gated getName]_$tile]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    incr clones
  }
}
puts "Gate clones: $clones"
hang_spare_flops

# GATE GROUPS
# A tap loaded with all the gates of its tile gives them a slow edge. The gates of a tile are split
# in halves across the longer side until at most ten are left, and each group gets a driver of its
# own at its centre: a unit gate clone for the leaf gates of a unit gate, else a small buffer.
proc sink_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter] / double($dbu)}]
    set y [expr {$y + [$box yCenter] / double($dbu)}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc gate_groups {iterms {most 10}} {
  if {[llength $iterms] <= $most} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms { list $iterm [[[$iterm getInst] getBBox] xCenter] [[[$iterm getInst] getBBox] yCenter] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $across $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_groups [lrange $sorted 0 $half-1] $most] [gate_groups [lrange $sorted $half end] $most]
}

# UNIT GATE CLONES
# The leaf gates of a unit hang on a clone of its unit gate in their own tile, in groups of at most
# eight, so that the clock of an idle unit stops one gate below the tap. The clones share the unit
# gate's enables, and the unit gate itself serves the first group.
set unit_clones {}
foreach unit $::unit_gates {
  set output [$unit findITerm GCLK]
  set by_tile {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend by_tile [tile_of [$load getInst]] $load
    }
  }
  set first 1
  dict for {tile loads} $by_tile {
    set index 0
    foreach group [gate_groups $loads 8] {
      lassign [sink_centre $group] x y
      if {$first} {
        set clone $unit
        set first 0
      } else {
        set clone [odb::dbInst_create $block [$unit getMaster] [$unit getName]_${tile}_$index]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$unit findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [[$output getNet] getName]_${tile}_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach load $group {
          $load disconnect
          $load connect $net
        }
      }
      $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $clone setPlacementStatus PLACED
      lappend unit_clones $clone
      incr index
    }
  }
}
puts "Unit gates: [llength $::unit_gates], [llength $unit_clones] with their clones"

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
# each new tile. The buffers of the last level are the taps. A tap drives a few gates and buffers
# inside its tile and runs in every cycle, so it is half the size of the buffers above it.
set tap_master [$db findMaster BUFx6f_ASAP7_75t_SL]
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
      set master [expr {[lindex $child 4] == $columns && [lindex $child 5] == $rows ? $tap_master : ""}]
      set output [clock_buffer clock_h${level}_$index [lindex $child 0] [lindex $child 1] $net $master]
      lappend hand_built $output
      lappend next [concat [list $output] $child]
      incr index
    }
  }
  set tiles $next
}

# SINKS TO TAPS
# Unit gates hang on the tap of their tile straight. The other clock gates hang on it through one
# small buffer, so that no balancing buffer above a gate runs while the gate is closed. The ungated flops of a tile get a buffer of their own
# at their centre, and the builder fills in below it. Sinks west of the cell area go to the western
# taps.
set taps {}
foreach tile $tiles {
  lassign $tile net x y
  lassign $::clock_grid west south tile_width tile_height
  dict set taps [expr {int(($x - $west) / $tile_width)}]_[expr {int(($y - $south) / $tile_height)}] $net
}
set gates {}
set ungated {}
set unit_count 0
foreach iterm $sinks {
  $iterm disconnect
  if {[lsearch -exact $unit_clones [$iterm getInst]] >= 0} {
    $iterm connect [dict get $taps [tile_of [$iterm getInst]]]
    incr unit_count
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend gates [tile_of [$iterm getInst]] $iterm
  } else {
    dict lappend ungated [tile_of [$iterm getInst]] $iterm
  }
}

set group_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set group_count 0
set gate_count 0
dict for {tile iterms} $gates {
  set index 0
  foreach group [gate_groups $iterms] {
    lassign [sink_centre $group] x y
    set net [clock_buffer clock_gates_${tile}_$index $x $y [dict get $taps $tile] $group_master]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend hand_built $net
    incr index
    incr group_count
    incr gate_count [llength $group]
  }
}

# UNGATED FLOPS
set ungated_master [$db findMaster BUFx4_ASAP7_75t_SL]
set ungated_nets {}
dict for {tile iterms} $ungated {
  lassign [sink_centre $iterms] x y
  set net [clock_buffer clock_ungated_$tile $x $y [dict get $taps $tile] $ungated_master]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend ungated_nets $net
}
puts "Clock taps: [dict size $taps], $unit_count unit gates, $gate_count gates in $group_count groups, [llength $sinks] sinks, $level levels below the trunk"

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

# The hand-built buffers and the nets down to the gates stay as they are. The builder then fills
# in behind the gates and below the buffers of the ungated flops, and balances all of it from the
# port.
foreach clone $unit_clones {
  lappend hand_built [[$clone findITerm GCLK] getNet]
}
foreach net [concat $hand_built $ungated_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach net $hand_built {
  if {$net ne $bus_trunk} {
    $net setDoNotTouch 1
  }
}
