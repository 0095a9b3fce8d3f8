set output_dir $::env(SYNTH_DIR)

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
read_rtl -top $::env(DESIGN_NAME) $::env(RTL_FILES)

# Registers pair by name and value with the RTL for the equivalence and sign-off checks.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Units keep their names in the flat netlist, for counts and paths by unit.
set_keep_hierarchy -all -across

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $output_dir/stages

# RESULTS
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cells.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
write_netlist -flat -paths $output_dir/$::env(DESIGN_NAME).v
