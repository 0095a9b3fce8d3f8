# CLOCKS
# The core clock runs at the period of the speed grade timed, which the caller takes from the block's
# functional constraints.
set clk_period $::env(TOP_CLOCK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# LOADS AND DERATES
# The block's clock-to-output arcs are written without its derates, and its setup and hold arcs with
# them. The cell derates are therefore repeated here, and no check derate is set.
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BUDGET REFERENCE
# The block's budgets count from the mean clock arrival at its port registers, and its Liberty arcs
# from the clock pin. The caller sets budget_reference(CLOCK,late) and budget_reference(CLOCK,early)
# to the arrivals of the register nearest that mean, at the corner timed. The late arrival is added
# where the top launches into the block and the early one where it captures, and the reverse for hold.
set core_late $::budget_reference(clk,late)
set core_early $::budget_reference(clk,early)
set bus_late $::budget_reference(hclk,late)
set bus_early $::budget_reference(hclk,early)

proc budget_inputs {clock late early budget ports} {
  set_input_delay -clock $clock -max [expr {$late + $budget}] $ports
  set_input_delay -clock $clock -min $early $ports
}

proc budget_outputs {clock late early budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
  set_output_delay -clock $clock -min [expr {-$late}] $ports
}

# West: tracks and clusters
budget_inputs clk $core_late $core_early 424 [get_ports in_*]

# North: pileup stage
budget_inputs clk $core_late $core_early 612 [get_ports {pu_weight_valid pu_weight[*]}]
budget_outputs clk $core_late $core_early 612 [get_ports {pu_neutral_valid pu_neutral_data[*]}]

# East: MET word
budget_outputs clk $core_late $core_early 376 [get_ports met_*]

# South: AHB-Lite
budget_inputs hclk $bus_late $bus_early 2000 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
budget_outputs hclk $bus_late $bus_early 2000 [get_ports {hreadyout hresp hrdata[*]}]

# South: scan, chains 0 to 7 on clk and chain 8 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
budget_inputs clk $core_late $core_early 2000 $core_scan_inputs
budget_outputs clk $core_late $core_early 2000 $core_scan_outputs
budget_inputs hclk $bus_late $bus_early 2000 [get_ports {scan_in[8]}]
budget_outputs hclk $bus_late $bus_early 2000 [get_ports {scan_out[8]}]

# South: test controls, static in functional use
set test_inputs [get_ports {scan_en test_mode}]
budget_inputs clk $core_late $core_early 0 $test_inputs
set_input_delay -clock hclk -max $bus_late -add_delay $test_inputs
set_input_delay -clock hclk -min $bus_early -add_delay $test_inputs

# The block leaves setup of the core scan ports to shift mode, whose 2 ns budget can't fit a core
# cycle at either grade.
set_false_path -setup -to $core_scan_outputs
set_false_path -setup -from $core_scan_inputs

# ASYNCHRONOUS RESET
# rst_n enters the block's reset synchronizer, so it is bounded by one core cycle and has no hold
# check, as in the block. The Liberty view can't carry that bound, since its setup arc holds the
# capture latency, so its slack here reads too high and the block's flat figure stands.
set_input_delay -clock clk $core_late [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Crossings are bounded by one core cycle as in the block, and hold
# between them is meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
