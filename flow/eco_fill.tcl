source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_ROUTED_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# FILLERS OF 1.0
# Each filler that the ECO took out comes back under its name and in its place, unless a new cell
# now covers part of it.
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set restored 0
set displaced {}
set report [open $::env(ECO_REPORT) r]
while {[gets $report line] >= 0} {
  if {[lindex $line 0] ne "filler"} {
    continue
  }
  lassign [lrange $line 1 end] name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span left right
      if {$left < $x_max && $right > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $report
puts "ECO: $restored fillers restored, [llength $displaced] displaced by new cells"

# GAPS
# What the new cells leave free is filled as the flow fills it.
filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set out [open $::env(ECO_FILL_REPORT) w]
foreach name $displaced {
  puts $out "displaced $name"
}
close $out

orfs_write_db $::env(ECO_DB)
