read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# The link array of lane 0 loses its clock gates. A buffer beside each gate takes over its branch
# from the clock that feeds the gate, which is left driving nothing.
set prefix {g_lane\[0\].u_lane.u_link_array.}
set master [$db findMaster BUFx4_ASAP7_75t_L]
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string first $prefix [$inst getName]] != 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach object [list $inst $clock $gated] {
    $object setDoNotTouch 0
  }
  [$inst findITerm GCLK] disconnect
  set buffer [odb::dbInst_create $block $master bypass_$bypassed]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock
  [$buffer findITerm Y] connect $gated
  incr bypassed
}
if {$bypassed == 0} {
  puts "No clock gate matches $prefix"
  exit 1
}

write_db $::env(LAYOUT_DB)
puts "Clock gates bypassed: $bypassed"
