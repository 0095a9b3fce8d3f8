# SPARE FLOP CLOCKS
# A spare flop takes the output net of the nearest leaf clock gate below a unit gate that stays
# closed at idle. The rule: the unit gate is open in at most one cycle of each event in the bench's
# idle run (bench-duty, 24 of 3,073 cycles), which holds for the lane ingest units, the charged
# projections and the neutral projection. A tied clock would leave an unclocked register, and an
# ungated one would cost about 1 uW at idle for each flop.
set ::spare_clock_units {*.u_ingest.u_unit_gate.* *.u_projection.u_unit_gate.* *.u_neutral_projection.u_unit_gate.*}

proc spare_clock_unit {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $::spare_clock_units {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Output nets of the leaf gates below those unit gates, or of their clones, with the places of the
# registers that each one clocks.
proc idle_leaf_clocks {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_unit_gate* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output isDoNotTouch]} {
      continue
    }
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [spare_clock_unit [$iterm getInst]]} {
        set sinks {}
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
            set box [[$load getInst] getBBox]
            lappend sinks [$box xCenter] [$box yCenter]
          }
        }
        if {[llength $sinks]} {
          lappend leaves [list $output $sinks]
        }
      }
    }
  }
  return $leaves
}

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Each flop takes the leaf clock with the nearest register. A leaf takes a few spare flops at most, so
# that the flops of one area spread over the leaves there and none loads a small branch.
set ::spare_flops_per_leaf 4

proc hang_spare_flops {} {
  set leaves [idle_leaf_clocks]
  if {![llength $leaves]} {
    error "no leaf clock gate below a unit gate that is closed at idle"
  }
  set flops [spare_flops]
  set taken {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    set ranked {}
    foreach leaf $leaves {
      lassign $leaf net sinks
      set nearest ""
      foreach {x y} $sinks {
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend ranked [list $net $nearest]
    }
    set best ""
    foreach choice [lsort -real -index 1 $ranked] {
      set name [[lindex $choice 0] getName]
      if {![dict exists $taken $name] || [dict get $taken $name] < $::spare_flops_per_leaf} {
        set best $choice
        break
      }
    }
    if {$best eq ""} {
      error "every leaf clock that stays closed at idle has $::spare_flops_per_leaf spare flops"
    }
    dict incr taken [[lindex $best 0] getName]
    set farthest [expr {max($farthest, [lindex $best 1] / double($dbu))}]
    set pin [$flop findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [lindex $best 0]
  }
  puts [format "Spare flops: %d on %d leaf clocks of %d that stay closed at idle, at most %.1f um from a register of their leaf" \
    [llength $flops] [dict size $taken] [llength $leaves] $farthest]
  return [llength $flops]
}
