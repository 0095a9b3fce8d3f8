set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock gate that drives a flop's clock pin, or nothing for an ungated flop.
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# A flop that loads a port or a flop of the other clock straight, such as a synchronizer's first
# stage, must not end a chain, or its output would reach a scan port.
proc first_stage {inst} {
  # The wrappers' first stages, whose input can come from the other clock through a buffer.
  if {[regexp {(synchronizer|reset_sync)\.stage1} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$source getMaster] getName]]} {
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $clock}]
    }
  }
  return 0
}

source $::env(PROJECT_DIR)/flow/clock_grid.tcl

# SCAN FLOPS
# Chains 0 to 7 take the flops of clk and chain 8 those of hclk, so that no chain mixes clocks.
# Each entry holds the flop, its place, its gate and its tile.
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  set entry [list $inst $x $y [clock_gate $inst] [tile_at $x $y]]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    clk { lappend core_flops $entry }
    hclk { lappend bus_flops $entry }
    default { error "scan flop [$inst getName] is clocked by '$clock'" }
  }
}

# CLOCK BRANCHES
# The branch that will clock each flop once the tree stands: its gate, or the gate's clone in its
# tile, or the ungated buffer of its tile. Clones follow the rule of the clock tree.
set gate_tiles {}
set gate_boxes {}
foreach entry $core_flops {
  lassign $entry inst x y gate tile
  if {$gate eq ""} {
    continue
  }
  dict update gate_tiles $gate tiles {
    dict incr tiles $tile
  }
  if {![dict exists $gate_boxes $gate]} {
    dict set gate_boxes $gate [list $x $y $x $y]
  }
  lassign [dict get $gate_boxes $gate] x_min y_min x_max y_max
  dict set gate_boxes $gate [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] \
    [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
}

set home_tiles {}
dict for {gate tiles} $gate_tiles {
  lassign [dict get $gate_boxes $gate] x_min y_min x_max y_max
  set home ""
  set most 0
  dict for {tile count} $tiles {
    if {$count > $most} {
      set home $tile
      set most $count
    }
  }
  dict set home_tiles $gate [list $home [expr {$x_max - $x_min + $y_max - $y_min > $::clone_spread}]]
}

proc core_branch {entry gate_tiles home_tiles} {
  lassign $entry inst x y gate tile
  if {$gate eq ""} {
    return ungated/$tile
  }
  lassign [dict get $home_tiles $gate] home cloned
  if {$cloned && [dict get $gate_tiles $gate $tile] >= $::clone_least} {
    return $gate/$tile
  }
  return $gate/$home
}

set core_entries [lmap entry $core_flops { list {*}$entry [core_branch $entry $gate_tiles $home_tiles] }]
set bus_entries [lmap entry $bus_flops { list {*}$entry [expr {[lindex $entry 3] eq "" ? "hclk" : [lindex $entry 3]}] }]

# BRANCH ORDER
# The flops of one branch are halved across the longer side down to groups of eight, as the tree
# builder splits its sinks, so that neighbours in the chain mostly share a leaf below the gate.
proc branch_order {entries} {
  if {[llength $entries] <= 8} {
    return [lsort -real -index 1 $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $across $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [branch_order [lrange $sorted 0 $half-1]] [branch_order [lrange $sorted $half end]]
}

proc centre {entries index} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry $index }]] / [llength $entries]}
}

# Up the western branches of a chain and down the eastern ones, so that it starts and ends near the
# scan pins on the south edge. Going down, each branch is taken in reverse and left at its south
# or west end. The chain must not end on a first stage, so the last flop that may end it moves to
# the end.
proc route_chain {entries} {
  set branches {}
  foreach entry $entries {
    dict lappend branches [lindex $entry 5] $entry
  }
  set by_x [lsort -real -index 1 [lmap {branch members} $branches { list $branch [centre $members 1] [centre $members 2] }]]
  set half [expr {[llength $entries] / 2}]
  set count 0
  set up {}
  set down {}
  foreach branch $by_x {
    set size [llength [dict get $branches [lindex $branch 0]]]
    if {$count + $size / 2 <= $half} {
      lappend up $branch
    } else {
      lappend down $branch
    }
    incr count $size
  }
  set order {}
  foreach branch [lsort -real -index 2 $up] {
    lappend order {*}[branch_order [dict get $branches [lindex $branch 0]]]
  }
  foreach branch [lsort -real -decreasing -index 2 $down] {
    lappend order {*}[lreverse [branch_order [dict get $branches [lindex $branch 0]]]]
  }

  for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [first_stage [lindex $order $index 0]]} {incr index -1} {}
  if {$index < 0} {
    error "every flop of a chain is a first stage"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# SCAN CHAINS
# The clk branches are taken from west to east and cut into eight chains of equal count, so that a
# branch is split only where one chain ends and the next begins.
set branches {}
foreach entry $core_entries {
  dict lappend branches [lindex $entry 5] $entry
}
set flat {}
foreach branch [lsort -real -index 1 [lmap {branch members} $branches { list $branch [centre $members 1] }]] {
  lappend flat {*}[lsort -real -index 1 [dict get $branches [lindex $branch 0]]]
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $flat] / $core_chains}]
  set last [expr {($chain + 1) * [llength $flat] / $core_chains - 1}]
  lappend chains [route_chain [lrange $flat $first $last]]
}
lappend chains [route_chain $bus_entries]

# STITCHING
# Each flop's QN feeds the next flop's SI; ASAP7's scan flops have only QN, so each stage inverts.
# Where the chain passes to another branch, a latch that is transparent while the clock is low
# holds the bit for half a cycle. It is clocked with the launching flop and placed beside it, so
# the skew between the two branches falls on a half-cycle path instead of a hold check.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
set latches 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set chain_latches 0
  foreach entry $order {
    set inst [lindex $entry 0]
    # A synchronizer's first stage must feed its second stage and no other flop or latch, so no
    # latch follows it, and that link keeps a plain hold check.
    if {$previous ne "" && [lindex $previous 5] ne [lindex $entry 5] && ![first_stage [lindex $previous 0]]} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$chain_latches]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_${chain_latches}_q]
      [$latch findITerm Q] connect $net
      puts $report "$chain [$latch getName] lockup"
      incr chain_latches
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
    puts $report "$chain [$inst getName]"
    set previous $entry
  }

  # The scan output was tied low in the RTL; the tie goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $chain: [llength $order] flops, $chain_latches lockup latches"
  incr latches $chain_latches
  incr chain
}
close $report
puts "Lockup latches: $latches"

# The latches join the supply nets by the floorplan's global connections.
global_connect
