# LEAKAGE RECOVERY
# The same swaps as in 1.0, on the ECO's cells alone. Every other cell is held by dont_touch for the
# time of the recovery, which passes over such cells.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(ECO_PREFIX)_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
source $::env(PROJECT_DIR)/flow/leakage_recovery.tcl
foreach inst $held {
  $inst setDoNotTouch 0
}
