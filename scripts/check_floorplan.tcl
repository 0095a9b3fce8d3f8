set target_utilization 0.53
set target_aspect 1.6
set frozen_die {0 0 172.141 107.588}
set frozen_core {1.728 1.080 170.370 106.380}
set halo 2.0
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance * abs($target)}
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SETTINGS
# The outline was fixed at RTL freeze.
if {[lmap value $::env(DIE_AREA) { format %.3f $value }] ne [lmap value $frozen_die { format %.3f $value }]} {
  fail "DIE_AREA is $::env(DIE_AREA), not the frozen $frozen_die"
}
if {[lmap value $::env(CORE_AREA) { format %.3f $value }] ne [lmap value $frozen_core { format %.3f $value }]} {
  fail "CORE_AREA is $::env(CORE_AREA), not the frozen $frozen_core"
}
if {[lindex $::env(MACRO_PLACE_HALO) 0] != $halo || $::env(MACRO_ROWS_HALO_X) != $halo || $::env(MACRO_ROWS_HALO_Y) != $halo} {
  fail "SRAM halos are not $halo um"
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals may reach $::env(MAX_ROUTING_LAYER), not M7 at most"
}
if {$::env(SCAN_CHAINS) != 9} {
  fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not 9"
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [expr {$value / $dbu}] }]
if {$die_box ne [lmap value $frozen_die { format %.3f $value }]} {
  fail "the die is $die_box, not the frozen $frozen_die"
}
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
if {![near [expr {$die_width / $die_height}] $target_aspect 0.01]} {
  fail [format "die is %.3f:1, not %.1f:1" [expr {$die_width / $die_height}] $target_aspect]
}
if {![near [expr {$core_width / $core_height}] $target_aspect 0.01]} {
  fail [format "core is %.3f:1, not %.1f:1" [expr {$core_width / $core_height}] $target_aspect]
}

# The outline comes from the synthesized netlist's cells and SRAMs.
set area_file [open $::env(SYNTH_AREA_FILE)]
set synth_area [string trim [read $area_file]]
close $area_file
set utilization [expr {$synth_area / ($core_width * $core_height)}]
puts [format "Synthesized area %.1f um2, %.1f%% of the core" $synth_area [expr {100 * $utilization}]]
if {![near $utilization $target_utilization 0.02]} {
  fail [format "the synthesized design fills %.1f%% of the core, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# SRAMS
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs, not 8"
}
set boxes {}
set banks {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] left bottom right top
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {$left < $core_left || $right > $core_right || $bottom < $core_bottom || $top > $core_top} {
    fail "$name lies outside the core"
  }
  if {![regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
    fail "$name has no bank index"
    continue
  }
  dict set banks $bank [list $left $bottom $right $top]
  set north [expr {$bottom >= $centre_y}]
  if {$north != ($bank < 4)} {
    fail "$name of lane [expr {$bank / 4}] is in the wrong half"
  }
  if {$right - $core_left > 0.35 * $core_width} {
    fail "$name is not at the west end"
  }
  foreach other $boxes {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $left $bottom $right $top]
}

# Lane 1 mirrors lane 0 about the centre line, within a routing track.
dict for {bank box} $banks {
  if {$bank < 4 && [dict exists $banks [expr {$bank + 4}]]} {
    lassign $box left bottom right top
    lassign [dict get $banks [expr {$bank + 4}]] partner_left partner_bottom partner_right partner_top
    if {abs($partner_left - $left) > 0.01 || abs(($bottom - $centre_y) - ($centre_y - $partner_top)) > 0.1} {
      fail "bank [expr {$bank + 4}] does not mirror bank $bank"
    }
  }
}

# Keep-outs: no placement row within a halo of an SRAM, so no legal cell either.
set crowded {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach entry $boxes {
    lassign $entry name left bottom right top
    if {[$box xMin] / $dbu < $right + $halo - 0.001 && [$box xMax] / $dbu > $left - $halo + 0.001 &&
        [$box yMin] / $dbu < $top + $halo - 0.001 && [$box yMax] / $dbu > $bottom - $halo + 0.001} {
      lappend crowded "[$row getName] near $name"
    }
  }
}
if {[llength $crowded]} {
  fail "[llength $crowded] rows reach within $halo um of an SRAM, such as [lrange $crowded 0 2]"
}

# PINS
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gaps [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch -glob -- $name {
    in_* { set wanted west }
    pu_* { set wanted north }
    met_* { set wanted east }
    default { set wanted south }
  }
  if {$edge ne $wanted} {
    fail "port $name is on the $edge edge, not $wanted"
  }
  if {$wanted eq "west" && $layer ni {M6 M7}} {
    fail "west port $name is on $layer, below M5 and the SRAMs"
  }
  if {[string index $layer 1] > 7} {
    fail "port $name is on $layer, above M7"
  }
  if {$name eq "clk" && abs($x - $die_width / 2.0) > 0.05 * $die_width} {
    fail "clk is not at the middle of the south edge"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], on one clock, and every scan
# flop lies on exactly one chain. Lockup latches pass the chain on from D to Q, and must open while
# their clock is low.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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

# The pins that a net reaches through buffers and inverters, as port and repair buffers stand on
# the chains.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] && [llength $loads] < 10000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set latches 0
  set last NULL
  set ends {}
  while {$net ne "NULL"} {
    set next NULL
    set latch NULL
    set ends {}
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load]} {
        lappend ends [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      } elseif {[[$load getMTerm] getName] eq "D" && [regexp {^D[HL]Lx} [[[$load getInst] getMaster] getName]]} {
        set latch [$load getInst]
      }
    }
    if {$next eq "NULL" && $latch ne "NULL"} {
      if {![string match DLLx* [[$latch getMaster] getName]]} {
        fail "chain $chain passes [$latch getName], which is open while its clock is high"
      }
      lappend clocks [clock_root [[$latch findITerm CLK] getNet]]
      set net [[$latch findITerm Q] getNet]
      incr latches
      if {$latches > $scan_flops} {
        fail "chain $chain loops"
        break
      }
      continue
    }
    if {$next eq "NULL"} {
      break
    }
    lappend clocks [clock_root [[$next findITerm CLK] getNet]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {"scan_out\[$chain\]" ni $ends} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fail "chain $chain mixes clocks $clocks"
  }
  if {$length == 0 || $clocks ne [expr {$chain < 8 ? "clk" : "hclk"}]} {
    fail "chain $chain holds $length flops on '$clocks'"
  }
  # A chain must not end on a synchronizer's first stage, nor on another flop that takes a port or
  # the other clock straight.
  if {$last ne "NULL"} {
    set source [[$last findITerm D] getNet]
    set clock [clock_root [[$last findITerm CLK] getNet]]
    if {$source ne "NULL" && [llength [$source getBTerms]]} {
      fail "chain $chain ends on [$last getName], which takes a port straight"
    }
    foreach iterm [expr {$source eq "NULL" ? {} : [$source getITerms]}] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]] &&
          [clock_root [[$driver findITerm CLK] getNet]] ne $clock} {
        fail "chain $chain ends on [$last getName], a first stage behind the other clock"
      }
    }
  }
  puts "Chain $chain: $length flops and $latches lockup latches on $clocks"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops lie on the chains"
}

# A Tcl error above also ends the run with a failure, so a check that can't run never passes.
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
