# SPARE CELLS
# Detailed placement has legalised the spares. From here on they are fixed, so that the clock tree,
# repair and their detailed placement leave them where they are. A dont_touch flop would stop the
# tree builder (ODB-0370), so the flops are kept by their placement alone.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {!$fixed} {
  error "no spare cells to fix"
}
puts "Spare cells fixed: $fixed"
