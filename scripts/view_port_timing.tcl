source $::env(PROJECT_DIR)/scripts/port_slack.tcl

# BLOCK VIEWS
# The top holds the block alone, with every port wired straight to the block's pin and no
# parasitics, so that each port's slack is the Liberty arc against its budget.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)

# CONSTRAINTS
source $::env(VIEW_REFERENCE)
read_sdc $::env(TOP_SDC)
# The same timer setting as the flat timing that the slacks are compared with.
source $::env(LAYOUT_TIMER_TCL)

# PORT SLACK
puts "[write_port_slacks $::env(VIEW_SLACKS)] port slacks written to $::env(VIEW_SLACKS)"
