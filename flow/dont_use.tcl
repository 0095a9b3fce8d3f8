if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  error "DONT_USE_CELLS is empty, the floorplan repair would take any cell"
}
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PROJECT_DIR)/flow/leakage_log.tcl
log_leakage "before the floorplan's repair"
