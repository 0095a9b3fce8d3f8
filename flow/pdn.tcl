# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Block pins on M9 feed M8, M7, M6 and M5 straps down to the M1 and M2 rails. The straps widen and
# spread out going up, and away from the SRAM groups signals keep at least 89% of each of M5, M6
# and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Rail ends beside the SRAM groups
# The core M5 strap that would feed the west end of the rows beside the SRAM groups falls in the
# halo and is dropped, so those rails ran 4 um from their first strap. One more M5 pair just inside
# the rows feeds them from both ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set sram_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}]
  }
}
set row_left [$core xMax]
foreach row [$block getRows] {
  set left [[$row getBBox] xMin]
  if {$left >= $sram_right && $left < $row_left} {
    set row_left $left
  }
}
if {$row_left >= [$core xMax]} {
  error "no rows start east of the SRAM groups"
}
set rail_end_offset [expr {($row_left - [$core xMin]) / double($dbu) + 0.2}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $rail_end_offset \
  -number_of_straps 1

# M7 over the SRAM groups
# One more M7 pair midway between each two of the core's halves the M7 pitch from the core's west
# edge to the east edge of the SRAM groups. M6 keeps the core pitch there, since the west inputs cross
# the banks on it, while signals take under 1% of M7 over the groups.
set pair_width [expr {3 * 0.544}]
set sram_span [expr {($sram_right - [$core xMin]) / double($dbu)}]
set m7_pairs [expr {int(($sram_span - 7.4 - $pair_width) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 7.4 \
  -number_of_straps $m7_pairs

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6, V7 and V8 arrays stand closer than the kit's rule deck allows, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs carry their rails on M4. M5 straps over each SRAM, at a quarter of the core pitch, tie
# those rails to the core M6 straps, and the core M5 gives way over the SRAM and its halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
