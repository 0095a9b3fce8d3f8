set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)

# The committed constraints are read again, so that one which matches nothing shows in the log.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# CONSTRAINTS
with_output_to_variable unconstrained { check_setup -verbose }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  fail "check_setup reports what the constraints leave open"
}

# SRAMS
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
}

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
}
# Cells are not yet in their rows after global placement, so the grid is checked with the fixed
# instances alone, and every cell's supply pins by their connections above.
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    fail "grid of $net: $message"
  }
}

# TIMING AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

if {[llength $failures]} {
  puts "PLACED CHECK FAILED: [llength $failures] faults"
  exit 1
}
puts "PLACED CHECK PASSED"
