set start [clock seconds]

# PARASITICS
# The routed wires are extracted as the final report does it, and the SPEF is read for each corner
# on its own. A single read for both corners left fast-corner hold a few picoseconds off sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/leakage_recovery.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef
set_propagated_clock [all_clocks]

# Block and SRAM leakage in watts
proc leakage {corner} {
  with_output_to_variable report [list report_power -scene $corner -digits 4]
  regexp {(?n)^Total\s+\S+\s+\S+\s+(\S+)} $report -> total
  regexp {(?n)^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macros
  list $total $macros
}

proc flavour_counts {block} {
  set counts {SL 0 L 0 R 0 SRAM 0}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc timing_state {slow_corner fast_corner} {
  list [worst_slack -max -scene $slow_corner] [worst_slack -min -scene $fast_corner] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc timing_holds {limits slow_corner fast_corner} {
  lassign $limits setup hold slew capacitance
  lassign [timing_state $slow_corner $fast_corner] now_setup now_hold now_slew now_capacitance
  expr {$now_setup >= $setup && $now_hold >= $hold && $now_slew <= $slew && $now_capacitance <= $capacitance}
}

# STARTING POINT
# Slack may fall to the margin, or stay where it is if it starts below it. Sign-off's setup slack
# came out 0.8 to 3.5 ps above this stage's in the layouts of 2.0 and the first trials at 889 ps, so
# the margin keeps 2 ps over the target of +10 ps.
set slow_corner WC
set fast_corner BC
set setup_margin 12.0 ;# ps, slow corner
set hold_margin 5.0   ;# ps, fast corner
lassign [timing_state $slow_corner $fast_corner] setup_before hold_before slew_before capacitance_before
set limits [list [expr {min($setup_before, $setup_margin)}] [expr {min($hold_before, $hold_margin)}] \
  $slew_before $capacitance_before]
lassign [leakage $slow_corner] leakage_before macro_leakage
set block [ord::get_db_block]
set counts_before [flavour_counts $block]

# CANDIDATES
# Same-size master of the other flavour, with the same pins and a Liberty cell at every corner
proc fitting_master {db from to} {
  set old [$db findMaster $from]
  set new [$db findMaster $to]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]
      || [llength [get_lib_cells -quiet */$to]] != [llength [get_lib_cells */$from]]} {
    return NULL
  }
  set old_pins [lsort [lmap mterm [$old getMTerms] { $mterm getName }]]
  set new_pins [lsort [lmap mterm [$new getMTerms] { $mterm getName }]]
  expr {$old_pins eq $new_pins ? $new : "NULL"}
}

# Clock buffers and inverters, clock gates, SRAMs, physical cells, dont_touch cells and spare cells
# stay as they are. A spare keeps the master of the spare list, which an ECO relies on. So do the
# cells from each output register to its pin, whose delay counts against the port budgets.
set db [ord::get_db]
set output_cone {}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
  if {[get_property $cell ref_name] ne $::env(DESIGN_NAME)} {
    dict set output_cone [get_full_name $cell] 1
  }
}
set candidates {SL {} L {} R {}}
set next_flavour {SL L L R R SRAM}
set targets {}
foreach cell [get_cells *] {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] master stem flavour]} {
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate] || [dict exists $output_cone [get_full_name $cell]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  set pins [get_pins -of_objects $cell]
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  for {set from $flavour} {[dict exists $next_flavour $from]} {set from $to} {
    set to [dict get $next_flavour $from]
    if {![dict exists $targets $stem$from] && [$db findMaster $stem$from] ne "NULL"} {
      dict set targets $stem$from [fitting_master $db $stem$from $stem$to]
    }
  }
  if {[dict get $targets $master] ne "NULL"} {
    dict lappend candidates $flavour [list $inst $pins]
  }
}

# SWAPS BY SLACK
# Worst setup slack through a cell
proc cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# When a batch breaks a limit, its cells that now lie on paths under the setup limit are put back
# and tried again in halves, and the rest is kept if the limits then hold. Their slack is read
# before any is put back, because OpenROAD's worst slack went stale when swaps and slack queries
# alternated. A batch that still fails is undone and tried in halves, down to a few cells.
proc swap_batch {swaps limits slow_corner fast_corner} {
  if {![llength $swaps]} {
    return 0
  }
  foreach swap $swaps {
    lassign $swap inst pins from to
    $inst swapMaster $to
  }
  if {[timing_holds $limits $slow_corner $fast_corner]} {
    return [llength $swaps]
  }
  set kept {}
  set failing {}
  foreach swap $swaps {
    if {[cell_slack [lindex $swap 1]] < [lindex $limits 0]} {
      lappend failing $swap
    } else {
      lappend kept $swap
    }
  }
  foreach swap $failing {
    lassign $swap inst pins from to
    $inst swapMaster $from
  }
  if {[llength $failing] && [llength $kept] && [timing_holds $limits $slow_corner $fast_corner]} {
    return [expr {[llength $kept] + [swap_halves $failing $limits $slow_corner $fast_corner]}]
  }
  foreach swap $kept {
    lassign $swap inst pins from to
    $inst swapMaster $from
  }
  swap_halves $swaps $limits $slow_corner $fast_corner
}

proc swap_halves {swaps limits slow_corner fast_corner} {
  if {[llength $swaps] <= 8} {
    return 0
  }
  set half [expr {[llength $swaps] / 2}]
  expr {[swap_batch [lrange $swaps 0 [expr {$half - 1}]] $limits $slow_corner $fast_corner] +
    [swap_batch [lrange $swaps $half end] $limits $slow_corner $fast_corner]}
}

# SLVT to LVT goes first, because it saves about six times as much leakage a cell as LVT to RVT.
# Each round takes the cells with at least its slack above the setup limit, in batches from the
# most slack down. A cell whose swap was tried and undone is not tried again in that step. Cells
# that reach LVT go on to the second step, and those that reach RVT to the third, the SRAM flavour,
# which leaks about a sixth of RVT.
set rounds {300 150 80 50 30 20 12 6}
set batch_size 500
set swapped {}
foreach {from to} {SL L L R R SRAM} {
  set pool [dict get $candidates $from]
  set done 0
  foreach round $rounds {
    set threshold [expr {[lindex $limits 0] + $round}]
    set ready {}
    set rest {}
    foreach entry $pool {
      set slack [cell_slack [lindex $entry 1]]
      if {$slack >= $threshold} {
        lappend ready [list $slack {*}$entry]
      } else {
        lappend rest $entry
      }
    }
    set ready [lsort -real -decreasing -index 0 $ready]
    set kept 0
    set tried {}
    for {set first 0} {$first < [llength $ready]} {incr first $batch_size} {
      set swaps {}
      foreach entry [lrange $ready $first [expr {$first + $batch_size - 1}]] {
        lassign $entry slack inst pins
        set master [$inst getMaster]
        set target [dict get $targets [$master getName]]
        if {$target ne "NULL" && [cell_slack $pins] >= $threshold} {
          lappend swaps [list $inst $pins $master $target]
          dict set tried $inst 1
        }
      }
      incr kept [swap_batch $swaps $limits $slow_corner $fast_corner]
    }
    foreach entry $ready {
      lassign $entry slack inst pins
      set master [[$inst getMaster] getName]
      if {[string match *_$from $master]} {
        if {![dict exists $tried $inst]} {
          lappend rest [list $inst $pins]
        }
      } elseif {[dict exists $candidates $to] && [dict exists $targets $master] && [dict get $targets $master] ne "NULL"} {
        dict lappend candidates $to [list $inst $pins]
      }
    }
    set pool $rest
    incr done $kept
    lassign [timing_state $slow_corner $fast_corner] setup hold
    puts [format "%s to %s at %4.0f ps and more: %5d of %5d swapped, setup %.2f ps, hold %.2f ps, %d s" \
      $from $to $threshold $kept [llength $ready] $setup $hold [expr {[clock seconds] - $start}]]
  }
  dict set swapped "$from to $to" $done
}

# SUMMARY
lassign [timing_state $slow_corner $fast_corner] setup_after hold_after slew_after capacitance_after
lassign [leakage $slow_corner] leakage_after
set counts_after [flavour_counts $block]
dict for {step count} $swapped {
  puts [format "Cells swapped %s: %d" $step $count]
}
puts [format "Setup slack at %s: %.2f ps before, %.2f ps after" $slow_corner $setup_before $setup_after]
puts [format "Hold slack at %s: %.2f ps before, %.2f ps after" $fast_corner $hold_before $hold_after]
puts [format "Slew and capacitance violations: %d and %d before, %d and %d after" \
  $slew_before $capacitance_before $slew_after $capacitance_after]
puts [format "Leakage at %s: %.4f mW before, %.4f mW after, standard cells %.4f mW before, %.4f mW after" \
  $slow_corner [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}] \
  [expr {($leakage_before - $macro_leakage) * 1e3}] [expr {($leakage_after - $macro_leakage) * 1e3}]]
puts "Cells kept for the output paths: [dict size $output_cone]"
puts "Cells by flavour before: $counts_before"
puts "Cells by flavour after: $counts_after"
puts [format "Leakage recovery took %d s" [expr {[clock seconds] - $start}]]
