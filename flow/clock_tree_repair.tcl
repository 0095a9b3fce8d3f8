set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port or clock gate at the head of a clock net, through the buffers of the tree.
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
      return gate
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

# TAP BALANCE
# The builder balances the tree below each tap on its own, so taps with few sinks come out up to
# 60 ps early. Delay buffers right behind the early taps bring the middle of each tap's arrivals
# to that of the latest tap.
set taps {}
foreach net [$block getNets] {
  if {[string match clock_h* [$net getName]] && ![$net isDoNotTouch]} {
    dict set taps [$net getName] {}
  }
}
set net_taps {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $taps [$net getName]] && ![dict exists $net_taps [$net getName]]} {
    lappend path [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set net NULL
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set tap ""
  if {$net ne "NULL"} {
    set tap [expr {[dict exists $taps [$net getName]] ? [$net getName] : [dict get $net_taps [$net getName]]}]
  }
  foreach name $path {
    dict set net_taps $name $tap
  }
  if {$tap ne ""} {
    dict lappend taps $tap [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
  }
}

# The middle of the late arrivals of a tap's registers.
proc arrival_middle {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap {tap pins} $taps { arrival_middle $pins }]]

# The first buffer takes over the tap's load, and each later one goes in ahead of the last.
set delays {}
dict for {tap pins} $taps {
  set middle [arrival_middle $pins]
  set before $middle
  set loads {}
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
    }
  }
  set cell BUFx12f_ASAP7_75t_SL
  for {set step 0} {$step < 8 && $target - $middle > 6.0} {incr step} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clock_delay -net_name clock_delay]
    lappend delays $buffer
    set loads [get_pins [get_full_name $buffer]/A]
    set cell BUFx2_ASAP7_75t_SL
    estimate_parasitics -placement
    set middle [arrival_middle $pins]
  }
  puts [format "%s: %d registers, middle arrival %.1f ps, now %.1f" $tap [llength $pins] $before $middle]
}
foreach buffer $delays {
  set_dont_touch $buffer
}
puts "Tap balance: [llength $delays] delay buffers towards [format %.1f $target] ps"
detailed_placement

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
source $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
