foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SLACK
puts "SLACK"
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  foreach path $paths {
    puts [format "  worst %s %.1f ps" $clock [get_property $path slack]]
  }
}

# UNITS
# The unit of a cell is the start of its name, which synthesis gives from the RTL hierarchy.
proc unit_of {name} {
  set unit {}
  set depth 0
  foreach part [split [string map {\\ {}} $name] .] {
    if {![regexp {^[ug]_} $part] || $depth == 2} {
      break
    }
    lappend unit [regsub {_[0-9]+$} $part {}]
    if {[string match u_* $part]} {
      incr depth
    }
  }
  if {![llength $unit]} {
    return "(layout)"
  }
  return [join $unit .]
}
set counts {}
set flavours {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict incr counts [unit_of [$inst getName]]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  dict incr flavours $flavour
  incr total
}
puts "CELLS BY UNIT"
foreach unit [lsort [dict keys $counts]] {
  puts [format "  %-48s %6d" $unit [dict get $counts $unit]]
}
puts [format "  %-48s %6d" total $total]
puts "CELLS BY FLAVOUR"
dict for {flavour count} $flavours {
  puts [format "  %-6s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# CLOCK GATING
# Before the tree a gated flop's clock pin hangs straight on a clock gate's output.
set flops 0
set gated 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gated
    }
  }
}
puts [format "CLOCK GATING\n  %d of %d flops behind clock gates, %.1f%%" $gated $flops [expr {100.0 * $gated / $flops}]]

# WORST PATHS BY UNIT
# Paths within 3% of the core clock's period.
puts "WORST PATHS"
set core_period [get_property [get_clocks clk] period]
set seen {}
foreach path [find_timing_paths -path_group clk -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack > 0.03 * $core_period} {
    break
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  if {[dict exists $seen $key]} {
    dict incr seen $key
    continue
  }
  dict set seen $key 1
  puts [format "  %7.1f  %s\n           from %s\n           to   %s" $slack $key $start $end]
}
puts "ENDPOINTS WITHIN 3% OF THE PERIOD, BY UNITS"
dict for {key count} $seen {
  puts [format "  %5d  %s" $count $key]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
