lassign $argv sdc grade

# PERIOD TABLE
# Only the table's line is evaluated, so that no constraint runs outside a timer.
set file [open $sdc]
set table [lsearch -inline -regexp [split [read $file] \n] {^set clk_periods }]
close $file
if {$table eq ""} {
  puts stderr "SPEED GRADES FAIL: no period table (set clk_periods) in $sdc"
  exit 1
}
eval $table

# EVERY GRADE, OR ONE GRADE'S PERIOD IN PS AND NS
if {$grade eq ""} {
  puts [dict keys $clk_periods]
} elseif {[dict exists $clk_periods $grade]} {
  set period [dict get $clk_periods $grade]
  puts "$period [expr {$period / 1000.0}]"
} else {
  puts stderr "SPEED GRADES FAIL: grade $grade is not in the table of $sdc ([dict keys $clk_periods])"
  exit 1
}
