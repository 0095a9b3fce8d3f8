set corner $::env(HANDOFF_CORNER)

# LIBRARIES AND LAYOUT
# The other corners' views lie beside the slow ones under the same names.
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_db $::env(LAYOUT_DB)

# PARASITICS
# The platform's rules hold one model, so every corner gets the same extraction. setRC.tcl is not
# sourced, because its layer values would take the place of the rules' wire resistance.
set views $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views.spef
read_spef $views.spef

# TIMING VIEW
# The port budgets count from the registers' mean clock arrival only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# Each input of a gate is timed on its own, as the sign-off timer times it, also where two inputs
# carry one net. The tool's setting for it lies in the file that LAYOUT_TIMER_TCL names.
source $::env(LAYOUT_TIMER_TCL)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views.lib
