set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/leakage_log.tcl

# The port or clock gate at the head of a clock net, through the buffers of the tree and the unit
# gates, which stand ahead of the leaf gates.
proc clock_head {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {![string match *u_unit_gate* [$driver getName]]} {
        return gate
      }
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SRAM CLOCKS
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven by the net above the
# nearest ungated leaf of clk, so that it is clocked with the flops around it. Leaves right below
# a hand-built tap are passed over, since the H-tree's nets stay as they are.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]] && [clock_head $net] eq "clk"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set above [[$driver findITerm A] getNet]
        lassign [$driver getLocation] x y
        if {![$above isDoNotTouch]} {
          dict set leaves [$net getName] [list $above $x $y]
        }
      }
    }
  }
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set best ""
  dict for {leaf entry} $leaves {
    lassign $entry net x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_sram_${index}_buffer]
  $buffer setLocation [expr {[$box xMax] + round(2 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 0]
  set net [odb::dbNet_create $block clock_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s clocked from %s, %.1f um away" $name [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
  incr index
}
detailed_placement

# BRANCH BALANCE
# The builder balances each branch below a gate or an ungated buffer on its own, so branches with
# few registers come out early. An SRAM behind a gate counts as a register of its branch. Delay
# buffers go in at the head of each early branch, below its gate, where they run only while the gate
# is open.
proc branch_head {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_ungated_* [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set branches {}
set net_heads {}
foreach inst [$block getInsts] {
  set clock_pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  if {![string match SDF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    continue
  }
  if {[lsearch -exact $::sram_clock_pins [$inst getName]] >= 0} {
    continue
  }
  set net [[$inst findITerm $clock_pin] getNet]
  if {![dict exists $net_heads [$net getName]]} {
    dict set net_heads [$net getName] [branch_head $net]
  }
  set head [dict get $net_heads [$net getName]]
  if {$head ne "" && ![dict exists $branches $head]} {
    set above [[[$block findInst $head] findITerm [expr {[string match ICG* [[[$block findInst $head] getMaster] getName]] ? "CLK" : "A"}]] getNet]
    if {[clock_head $above] ne "clk"} {
      dict set net_heads [$net getName] ""
      continue
    }
  }
  if {$head ne ""} {
    dict lappend branches $head [get_pins [get_full_name [get_cells [$inst getName]]]/$clock_pin]
  }
}

# The middle of the late arrivals of a branch's registers.
proc arrival_middle {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# The target is the 85th percentile of the middle arrivals. The few branches above it stay late, so
# that they do not set the insertion delay of the whole tree. The target sets the registers' mean
# arrival, from which the port budgets count: at the ninth decile the early reference arrival of clk
# at SS came out 5.04 ps after 1.0's (run 28), and at the 85th percentile 1.7 ps after (run 30).
estimate_parasitics -placement
set middles [dict map {head pins} $branches { arrival_middle $pins }]
set sorted [lsort -real [dict values $middles]]
set target [lindex $sorted [expr {int(0.85 * ([llength $sorted] - 1))}]]
puts [format "Branch balance: %d branches, middle arrivals %.1f to %.1f ps, target %.1f" [dict size $branches] \
  [lindex $sorted 0] [lindex $sorted end] $target]
puts "Branch balance: deciles [lmap step {0 1 2 3 4 5 6 7 8 9 10} { format %.0f [lindex $sorted [expr {int($step * ([llength $sorted] - 1) / 10)}]] }]"

# Each round puts one buffer ahead of every branch that is still early: the first takes over the
# branch's load, and each later one goes in ahead of the last. The later ones are RVT, which leaks
# far less and gives more delay a stage.
set heads {}
dict for {head middle} $middles {
  if {$target - $middle > 6.0} {
    set output [[[$block findInst $head] findITerm [expr {[string match ICG* [[[$block findInst $head] getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
      }
    }
    dict set heads $head $loads
  }
}
set delays {}
set cell BUFx4_ASAP7_75t_L
for {set step 0} {$step < 8 && [dict size $heads]} {incr step} {
  dict for {head loads} $heads {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clock_delay -net_name clock_delay]
    lappend delays $buffer
    dict set heads $head [get_pins [get_full_name $buffer]/A]
  }
  set cell BUFx2_ASAP7_75t_R
  estimate_parasitics -placement
  dict for {head loads} $heads {
    if {$target - [arrival_middle [dict get $branches $head]] <= 6.0} {
      dict unset heads $head
    }
  }
}
foreach buffer $delays {
  set_dont_touch $buffer
}
set middles [dict map {head pins} $branches { arrival_middle $pins }]
puts [format "Branch balance: %d delay buffers, middle arrivals now %.1f to %.1f ps" [llength $delays] \
  [tcl::mathfunc::min {*}[dict values $middles]] [tcl::mathfunc::max {*}[dict values $middles]]]
detailed_placement

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
source $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The mean arrival is estimated here, before routing. After extraction it came out up to 14 ps
# earlier at FF, which left the west inputs' hold at +0.1 ps in sign-off. The flow repairs the input
# ports' hold as if their data could come 15 ps early. Sign-off reads the constraints alone.
set_input_delay {*}$core_clock -min -15 [concat $west_inputs $pileup_inputs]
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1
}

# FLOP FLAVOUR
# Leakage recovery puts most flops into the SRAM flavour after routing (8,827 of 11,226 in 1.0),
# whose clock-to-output is longer at FF. Hold repair against the LVT flops then padded links that
# the swap would have met anyway. Flops with this much setup slack through D, SI and QN at the slow
# corner take the SRAM flavour here, before the repair. The setup repair that follows takes the
# flops of the few paths that then fail back to a faster flavour.
# The registers that drive output pins keep their flavour, since their clock-to-output counts
# against the port budgets (the north outputs lost 19 ps to the slow flavour and hold buffers in 2.0).
log_leakage "after the tree"
set flavour_slack 100.0 ;# ps
set flavour_swaps {}
set output_registers {}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict set output_registers [get_full_name $cell] 1
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH\S+_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  if {[dict exists $output_registers [get_full_name [get_cells [$inst getName]]]]} {
    continue
  }
  set worst 1e30
  foreach pin {D SI QN} {
    set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst >= $flavour_slack} {
    lappend flavour_swaps $inst [[ord::get_db] findMaster ${stem}SRAM]
  }
}
foreach {inst master} $flavour_swaps {
  $inst swapMaster $master
}
puts [format "Flop flavour: %d flops to the SRAM flavour, %d output registers kept" \
  [expr {[llength $flavour_swaps] / 2}] [dict size $output_registers]]
report_worst_slack -max -digits 1
log_leakage "after the flop flavour step"

# DELAY CELLS
# Two groups of registers take every value straight from a pin or a register, so their hold padding
# is certain and large, and hold repair builds it from chains of buffers:
# - the west data port registers. Their pins change in idle frames too, and their chains of two to five
#   buffers ran with them: 0.18 mW of the hold cells' 0.23 mW at idle in release 1.1 (2.01 mW in all).
# - the link arrays' active slot registers, loaded from the shadow and preload registers through a
#   multiplexer alone: 798 hold cells on 471 of them in run 20's fourth layout, the largest group.
# Delay cells at their D pins pad the same time with one cell, or two, for about a fifth of the
# internal power. Each round adds one to every register still short of the hold margin at the fast
# corner, sized to what it lacks, so the repair below finds little left to pad there. The kit's HB
# cells are barred by the dont-use list's *xp* pattern, and this step alone places them.
set delay_cells {HB4xp67_ASAP7_75t_R 30 HB3xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 10 HB1xp67_ASAP7_75t_R 0}
set delay_registers {}
foreach port [get_ports {in_trk*_data[*] in_clu*_data[*]}] {
  set endpoints [get_fanout -from $port -endpoints_only]
  if {[llength $endpoints] == 1 && [get_property [lindex $endpoints 0] lib_pin_name] eq "D"} {
    lappend delay_registers input_delay_[string map {[ _ ] _} [get_full_name $port]] [get_full_name [lindex $endpoints 0]]
  }
}
set active 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [string match {*.u_slot_set.g_slot?*?.active?*} [string map {\\ ""} [$inst getName]]]} {
    lappend delay_registers active_delay_[incr active] [get_full_name [get_cells [$inst getName]]]/D
  }
}
set delays 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach {name pin} $delay_registers {
    set slack [get_property [get_pins $pin] slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    set lacking [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    if {$lacking <= 0} {
      continue
    }
    foreach {cell least} $delay_cells {
      if {$lacking > $least} {
        break
      }
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name ${name}_$round \
      -net_name ${name}_$round -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr added
  }
  puts "Delay cells, round $round: $added"
  incr delays $added
  if {!$added} {
    break
  }
}
puts "Delay cells: $delays on [expr {[llength $delay_registers] / 2}] west data and active slot registers"
log_leakage "after the delay cells"

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
log_leakage "after the timing repair"
