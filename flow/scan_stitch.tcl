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

# A flop that loads a port or a flop of the other clock straight, such as a synchronizer's first
# stage, must not end a chain, or its output would reach a scan port.
proc first_stage {inst} {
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

# Up the western half of a stripe and down the eastern half, so that a chain starts and ends near
# the scan pins on the south edge.
proc route_stripe {flops} {
  if {![llength $flops]} {
    return {}
  }
  set by_x [lsort -real -index 1 $flops]
  set middle [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $middle end]]
  set order [lmap entry [concat $up $down] { lindex $entry 0 }]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} {
    error "every flop of a chain is a first stage"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# SCAN CHAINS
# Chains 0 to 7 take the flops of clk and chain 8 those of hclk, so that no chain mixes clocks. The
# clk flops are cut into eight stripes of equal count from west to east.
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    clk { lappend core_flops $entry }
    hclk { lappend bus_flops $entry }
    default { error "scan flop [$inst getName] is clocked by '$clock'" }
  }
}

set chains {}
set by_x [lsort -real -index 1 $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [route_stripe [lrange $by_x $first $last]]
}
lappend chains [route_stripe $bus_flops]

# STITCHING
# Each flop's QN feeds the next flop's SI; ASAP7's scan flops have only QN, so each stage inverts.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
    puts $report "$chain [$inst getName]"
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
  puts "Scan chain $chain: [llength $order] flops"
  incr chain
}
close $report
