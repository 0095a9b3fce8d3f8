# PORT BUFFERS
# The placer buffers the inputs, but passes over those that meet cells instantiated in the RTL,
# such as the reset test bypass. Each input that is read and still has no buffer gets one at its
# pin. The clocks get theirs with the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" ||
      [$bterm getName] in {clk hclk}} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    incr buffered [string match BUF* [[[$iterm getInst] getMaster] getName]]
  }
  if {$buffered || ![llength [$net getITerms]]} {
    continue
  }
  # Bus brackets in a cell name don't survive the parasitics files.
  set name [string map {[ _ ] _} [$bterm getName]]
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name input_$name \
    -net_name ${name}_buffered -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  puts "Port buffer on [$bterm getName]"
}
