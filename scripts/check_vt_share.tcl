set limit 28.0

read_db $::env(LAYOUT_DB)

# Taps, fillers and decaps carry no logic and are not counted.
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    continue
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "VT CHECK FAILED: no standard cells"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set share [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $total : 0.0}]
if {$share > $limit} {
  puts [format "VT CHECK FAILED: %.1f%% of %d cells are SLVT, over %.0f%%" $share $total $limit]
  exit 1
}
puts [format "VT CHECK PASSED: %.1f%% of %d cells are SLVT" $share $total]
