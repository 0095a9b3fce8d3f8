set corner $::env(CLOCK_CORNER)

# The fast corner's views lie beside the slow ones under the same names, the SRAM flavour's too.
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [expr {$corner eq "FF" ? [string map {_SS_ _FF_} $library] : $library}]
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLOCK BRANCHES
# Each register's clock net is traced up to its clock gate or ungated buffer, the group buffer
# above that and the tap of its tile.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_place {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set head ""
  set group ""
  set tap ""
  while {$net ne "NULL" && $tap eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set head $name
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {[string match clock_ungated_* $name]} {
      set head $name
      set group $name
    } elseif {[string match clock_gates_* $name]} {
      set group $name
    } elseif {[string match clock_h*_buffer $name] || [string match clock_bus_trunk* $name]} {
      set tap $name
    }
    set net [[$driver findITerm A] getNet]
  }
  list $leaf $head $group $tap
}

proc link_class {launch capture} {
  lassign $launch leaf head group tap
  lassign $capture other_leaf other_head other_group other_tap
  if {$leaf eq $other_leaf} {
    return "same leaf"
  } elseif {$head eq $other_head} {
    return "one branch"
  } elseif {$group eq $other_group} {
    return "one group buffer"
  } elseif {$tap eq $other_tap} {
    return "one tile"
  }
  return "two tiles"
}

# Buffers between a scan input and the output that feeds it, with those that hold repair added.
proc link_buffers {pin} {
  set count 0
  set hold 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      break
    }
    incr count
    if {[string match hold* [$driver getName]]} {
      incr hold
    }
    set net [[$driver findITerm A] getNet]
  }
  list $count $hold
}

# SCAN LINKS
# Each link is a flop's QN to the next stage's input: the next flop's SI, or the D of a lockup
# latch, whose own output then reaches the flop after it half a cycle later.
set chains {}
set report [open $::env(SCAN_REPORT)]
while {[gets $report line] >= 0} {
  if {[llength $line] >= 2} {
    dict lappend chains [lindex $line 0] [lrange $line 1 end]
  }
}
close $report

set links {}
dict for {chain stages} $chains {
  set previous ""
  foreach stage $stages {
    lassign $stage name kind
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      error "$name of chain $chain is not in the layout"
    }
    if {$previous ne ""} {
      lappend links [list $chain $previous $inst [expr {$kind eq "lockup" ? "D" : "SI"}]]
    }
    set previous $inst
  }
}

set table [open $::env(LINK_TABLE) w]
puts $table "chain\tclass\tbuffers\thold_buffers\tslack\tbare_slack\tskew\tclock_to_output\thold_time\tlaunch\tcapture"
set places {}
set classes {}
foreach link $links {
  lassign $link chain launch capture input
  foreach inst [list $launch $capture] {
    if {![dict exists $places $inst]} {
      dict set places $inst [clock_place $inst]
    }
  }
  set class [link_class [dict get $places $launch] [dict get $places $capture]]
  set pin [$capture findITerm $input]
  lassign [link_buffers $pin] buffers hold
  set path [find_timing_paths -path_delay min -to [get_pins [get_full_name [get_cells [$capture getName]]]/$input]]
  if {$path eq ""} {
    error "no hold path to [$capture getName]/$input"
  }

  # The bare slack leaves out what the path gains between the flop's output and the input.
  set points [get_property $path points]
  set output_arrival [get_property [lindex $points 0] arrival]
  set input_arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  set bare [expr {$slack - ($input_arrival - $output_arrival)}]
  set launch_latency [get_property [get_pins [get_full_name [get_cells [$launch getName]]]/CLK] arrival_min_rise]
  set skew [expr {[sta::time_sta_ui [$path target_clk_delay]] + [sta::time_sta_ui [$path crpr]] - $launch_latency}]
  dict lappend classes $class [list $hold $skew $bare]
  puts $table [format "%d\t%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s" $chain $class $buffers $hold $slack $bare \
    $skew [expr {$output_arrival - $launch_latency}] [sta::time_sta_ui [$path margin]] [$launch getName] [$capture getName]]
}
close $table

puts [format "%-18s %6s %8s %8s %10s %10s" class links buffered buffers "skew, ps" "bare, ps"]
foreach class {"same leaf" "one branch" "one group buffer" "one tile" "two tiles"} {
  if {![dict exists $classes $class]} {
    continue
  }
  set entries [dict get $classes $class]
  set buffered 0
  set buffers 0
  set skew 0.0
  set bare 0.0
  foreach entry $entries {
    lassign $entry hold link_skew link_bare
    incr buffered [expr {$hold > 0}]
    incr buffers $hold
    set skew [expr {$skew + $link_skew}]
    set bare [expr {$bare + $link_bare}]
  }
  set count [llength $entries]
  puts [format "%-18s %6d %8d %8d %10.1f %10.1f" $class $count $buffered $buffers [expr {$skew / $count}] [expr {$bare / $count}]]
}

# HOLD BUFFERS
# A buffer counts as the scan path's when everything that it reaches through buffers is a scan input
# or a lockup latch.
proc scan_only {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^(BUF|INV)x} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "SI" && ![string match scan_lockup_* [$load getName]]} {
        return 0
      }
    }
  }
  return 1
}

set hold_buffers 0
set scan_hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
    incr hold_buffers
    incr scan_hold_buffers [scan_only $inst]
  }
}
puts "Hold buffers: $hold_buffers, $scan_hold_buffers of them in front of scan inputs alone"
puts "Scan links: [llength $links], table in $::env(LINK_TABLE)"
