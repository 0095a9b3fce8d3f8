read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# A delay buffer between the clk pin and the trunk buffer, as a hold repair would leave it if it were
# let onto the clock. The pin's routed wire is dropped, so both nets carry pin loads only.
set port_net [[$block findBTerm clk] getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1} {
  puts "clk drives [llength $loads] pins, not the trunk buffer alone"
  exit 1
}
set trunk_pin [lindex $loads 0]
set trunk_buffer [$trunk_pin getInst]
foreach object [list $port_net $trunk_buffer] {
  $object setDoNotTouch 0
}
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}

set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] clock_trunk_delay]
$delay setLocation {*}[$trunk_buffer getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block clock_trunk_delayed]
$delayed setSigType CLOCK
$trunk_pin disconnect
[$delay findITerm A] connect $port_net
[$delay findITerm Y] connect $delayed
$trunk_pin connect $delayed

write_db $::env(LAYOUT_DB)
puts "Delay buffer [$delay getName] added on the clock trunk"
