read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM of bank 4, in lane 1, moves 1 um east, so it no longer mirrors bank 0.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[4\\?\]} [$inst getName]]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dbu}] $y
    $inst setPlacementStatus $status
    incr moved
  }
}
if {$moved != 1} {
  puts "$moved SRAMs of bank 4, not one"
  exit 1
}

write_db $::env(LAYOUT_DB)
puts "SRAM of bank 4 moved east by 1 um"
