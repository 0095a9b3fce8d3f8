source $::env(PROJECT_DIR)/flow/leakage_log.tcl
log_leakage [expr {[info exists ::leakage_stage_start] ? "at the end of the stage" : "at the start of the stage"}]
