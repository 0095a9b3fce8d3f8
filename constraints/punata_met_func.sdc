# SPEED GRADES
# One layout serves two grades of the core clock, and this table alone sets their periods: 889 ps
# (1.125 GHz), at which the flow closes the layout, and the specification's 941 ps (1.0625 GHz).
# SPEED_GRADE picks one; the flow leaves it unset. Nothing else in the constraints differs by grade.
set clk_periods [dict create 1125 889 1062 941]
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1125}]
set clk_period [dict get $clk_periods $speed_grade]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Sign-off holds the test inputs at their functional values. The flow leaves them free, so that the
# scan paths get hold repair and scan_en gets a buffer tree.
set signoff_mode [info exists ::env(SIGNOFF_MODE)]
if {$signoff_mode} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# West: tracks and clusters
set west_inputs [get_ports in_*]
set_input_delay {*}$core_clock -max 424 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs

# North: pileup stage
set pileup_inputs [get_ports {pu_weight_valid pu_weight[*]}]
set pileup_outputs [get_ports {pu_neutral_valid pu_neutral_data[*]}]
set_input_delay {*}$core_clock -max 612 $pileup_inputs
set_input_delay {*}$core_clock -min 0 $pileup_inputs
set_output_delay {*}$core_clock -max 612 $pileup_outputs
set_output_delay {*}$core_clock -min 0 $pileup_outputs

# East: MET word
set met_outputs [get_ports met_*]
set_output_delay {*}$core_clock -max 376 $met_outputs
set_output_delay {*}$core_clock -min 0 $met_outputs

# South: AHB-Lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_clock -max 2000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# South: scan, chains 0 to 7 on clk and chain 8 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$bus_clock -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_clock -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[8]}]

# South: test controls, static in functional use
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$bus_clock -max 0 -add_delay $test_inputs
set_input_delay {*}$bus_clock -min 0 -add_delay $test_inputs

# The core scan ports carry no data in functional use, and shift mode times them at its own
# period. A 2 ns budget can't fit a core cycle at either grade, so setup is left out here and hold stays.
set_false_path -setup -to $core_scan_outputs
# The core scan inputs reach only the scan flops' SI pins, whose setup check stands whether or not
# scan_en selects them. For the same reason as above, setup is left to shift mode.
set_false_path -setup -from $core_scan_inputs

# ASYNCHRONOUS RESET
# rst_n is asynchronous and enters through the reset synchronizer (or the test_mode bypass), so it gets
# a bound of one core cycle instead of a budget, and no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous, and every crossing passes a synchronizer or is a word held stable
# under a synchronized handshake. Each path is bounded by one core cycle, independent of the trees.
# That is less than the two cycles of the receiving clock that a synchronized level takes to follow
# a held word. Hold between the unrelated clocks is meaningless. The bounds reach only the
# synchronizers' first stages and the registers that take the held words.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
