set corner $::env(VIEW_CORNER)
source $::env(PROJECT_DIR)/scripts/port_slack.tcl

# NETLIST AND PARASITICS
foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The same file as the Liberty views were written from, with the tree marked built so that the
# budgets name the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# Inputs of a gate that carry one net are timed one by one, as in the views and the sign-off timer.
source $::env(LAYOUT_TIMER_TCL)

# BUDGET REFERENCE
# Late and early clock arrival at the reference register of each clock. The top's constraints add
# them to the budgets, since the Liberty arcs count from the clock pin.
set reference [open $::env(VIEW_REFERENCE) w]
foreach clock {clk hclk} {
  set pin [dict get [at_mean_arrival $clock] -reference_pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $reference [format "set budget_reference(%s,late) %.3f" $clock $late]
  puts $reference [format "set budget_reference(%s,early) %.3f" $clock $early]
  puts [format "%s at %s: reference %s, late %.2f ps, early %.2f ps" $clock $corner [get_full_name $pin] $late $early]
}
close $reference

# PORT SLACK
puts "[write_port_slacks $::env(VIEW_SLACKS)] port slacks written to $::env(VIEW_SLACKS)"
