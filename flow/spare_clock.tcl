# SPARE FLOP CLOCKS
# A spare flop takes the output net of a nearby leaf clock gate that stays closed at idle, because a
# tied clock would leave an unclocked register and an ungated one would cost about 1 uW at idle. Two
# kinds of gate qualify:
# - quiet gates, closed in the idle, quarter and sustained bench runs alike: the bus registers and the
#   configuration and counter crossings, which open only for a bus access, the counters of framing
#   errors, overruns and weights, which open only on an error, and the link arrays' preload gates,
#   which open for region 0 of the next event alone. On these a spare flop costs next to nothing.
# - leaf gates below a unit gate that is open in at most one cycle of each event at idle (bench-duty,
#   24 of 3,073 cycles): the lane ingest units, the charged projections and the neutral projection.
#   These open at full load, where each spare flop on them drew about 0.7 uW (run 20, second layout),
#   so a flop takes one only where it lies 25 um nearer than any quiet gate's register.
set ::spare_quiet_gates {u_control.u_ahb_registers.* u_control.u_config_crossing.* u_control.u_counter_crossing.*
  u_control.u_event_counters.g_counter?1?.* u_control.u_event_counters.g_counter?3?.*
  u_control.u_event_counters.g_counter?4?.* u_control.u_event_counters.g_counter?5?.*
  u_control.u_event_counters.g_counter?6?.* *.u_slot_set.g_slot?*?.u_preload_gate.*}
set ::spare_clock_units {*.u_ingest.u_unit_gate.* *.u_projection.u_unit_gate.* *.u_neutral_projection.u_unit_gate.*}
set ::spare_busy_penalty 25.0 ;# um

# Names are matched without the escapes that the database keeps before brackets.
proc spare_name_matches {name patterns} {
  set name [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc spare_clock_unit {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [spare_name_matches [$inst getName] $::spare_clock_units]}
}

# Output nets of the qualifying leaf gates, or of their clones, each with its penalty and the places of
# the registers that it clocks.
proc idle_leaf_clocks {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
    set penalty ""
    if {[spare_name_matches [$inst getName] $::spare_quiet_gates]} {
      set penalty 0
    } else {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [spare_clock_unit [$iterm getInst]]} {
          set penalty [expr {round($::spare_busy_penalty * $dbu)}]
        }
      }
    }
    if {$penalty eq ""} {
      continue
    }
    set sinks {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
        set box [[$load getInst] getBBox]
        lappend sinks [$box xCenter] [$box yCenter]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $output $penalty $sinks]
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
    error "no leaf clock gate that stays closed at idle"
  }
  set flops [spare_flops]
  set taken {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0.0
  set quiet 0
  foreach flop $flops {
    set box [$flop getBBox]
    set ranked {}
    foreach leaf $leaves {
      lassign $leaf net penalty sinks
      set nearest ""
      foreach {x y} $sinks {
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend ranked [list $net [expr {$nearest + $penalty}] $nearest $penalty]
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
    set farthest [expr {max($farthest, [lindex $best 2] / double($dbu))}]
    if {[lindex $best 3] == 0} {
      incr quiet
    }
    set pin [$flop findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [lindex $best 0]
  }
  puts [format "Spare flops: %d on %d leaf clocks of %d that stay closed at idle, %d on quiet gates, at most %.1f um from a register of their leaf" \
    [llength $flops] [dict size $taken] [llength $leaves] $quiet $farthest]
  return [llength $flops]
}
