# STANDARD-CELL LEAKAGE
# Each stage that swaps thresholds or adds cells logs the leakage of the standard cells at the slow
# corner, from the Liberty, at its start and after each step, with the change since its start.
proc log_leakage {step} {
  with_output_to_variable report [list report_power -scene WC -digits 6]
  regexp {(?n)^Total\s+\S+\s+\S+\s+(\S+)} $report -> total
  regexp {(?n)^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macros
  set cells [expr {($total - $macros) * 1e3}]
  if {![info exists ::leakage_stage_start]} {
    set ::leakage_stage_start $cells
  }
  puts [format "Leakage %s: standard cells %.4f mW at SS, %+.4f mW in this stage" \
    $step $cells [expr {$cells - $::leakage_stage_start}]]
}
