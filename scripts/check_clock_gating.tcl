set limit 85.0

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Whether a clock net lies behind a clock gate, through the buffers and inverters of the tree.
proc gated {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops 0
set behind_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  incr behind_gates [gated [[$inst findITerm CLK] getNet]]
}
if {$flops == 0} {
  puts "GATING CHECK FAILED: no flops"
  exit 1
}

set share [expr {100.0 * $behind_gates / $flops}]
if {$share < $limit} {
  puts [format "GATING CHECK FAILED: %d of %d flops (%.1f%%) are behind clock gates, under %.0f%%" $behind_gates $flops $share $limit]
  exit 1
}
puts [format "GATING CHECK PASSED: %d of %d flops (%.1f%%) are behind clock gates" $behind_gates $flops $share]
