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

# Output nets of the leaf gates below those unit gates, or of their clones, with the gate's centre.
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
        set box [$inst getBBox]
        lappend leaves [list $output [$box xCenter] [$box yCenter]]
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

proc hang_spare_flops {} {
  set leaves [idle_leaf_clocks]
  if {![llength $leaves]} {
    error "no leaf clock gate below a unit gate that is closed at idle"
  }
  set flops [spare_flops]
  foreach flop $flops {
    set box [$flop getBBox]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    set pin [$flop findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [lindex $best 0]
  }
  puts "Spare flops: [llength $flops] on [llength [lsort -unique [lmap flop $flops { [[$flop findITerm CLK] getNet] getName }]]] leaf clocks of [llength $leaves] that stay closed at idle"
  return [llength $flops]
}
