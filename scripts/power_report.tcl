foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(POWER_SDC)

# A placed netlist has no parasitics, and only pin capacitance then loads its nets.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# Every instance's power, for the breakdown by unit and clock tree level.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -format json -digits 9 > $::env(POWER_INSTANCES)
}
