read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Every logic cell goes to its SLVT twin of the same size, as after a synthesis run that was given
# the SLVT library alone. Flops, latches, clock gates, physical cells and dont_touch cells stay as
# they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^(.+_ASAP7_75t_)(L|R|SRAM)$} [$master getName] -> stem]
      || [regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {$swapped == 0} {
  puts "No cell was moved to SLVT"
  exit 1
}

write_db $::env(LAYOUT_DB)
puts "Cells moved to SLVT: $swapped"
