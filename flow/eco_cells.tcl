source $::env(SCRIPTS_DIR)/util.tcl

# START DATABASE
# The routed 1.0 database with its constraints, both corners and the layer values of the flow.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_CONES)

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Logic cells whose outputs drive nothing before the change, which the sweep must leave alone
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [load_count [$iterm getNet]]
      }
    }
    if {$loads == 0} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}
set dead_at_start [dead_cells $block]
puts "ECO: [llength $dead_at_start] logic cells drive nothing at the start"

# FILLERS
# Kept by name and place, so that every filler that no new cell displaces comes back as it was.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set before [llength [$block getInsts]]
remove_fillers
if {$before - [llength [$block getInsts]] != [llength $fillers]} {
  error "remove_fillers took out [expr {$before - [llength [$block getInsts]]}] cells, not the [llength $fillers] fill cells"
}
puts "ECO: [llength $fillers] fillers taken out"

global_route -start_incremental

# LEAVES
# A register output, or the output of a cell that the RTL instantiates, is taken from the cell of the
# same name in the database. An input port is taken behind its port buffer, where it has one.
proc leaf_net {block kind name pin} {
  if {$kind in {register cell}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$kind $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "register $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
      error "$name/$pin is unconnected in the database"
    }
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

set net_map [dict create]
foreach leaf $eco_leaves {
  lassign $leaf cone_net kind name pin
  dict set net_map $cone_net [leaf_net $block $kind $name $pin]
}

# NEW CELLS
# Each cone cell becomes a new instance, and each inner cone net a new net.
set new_insts {}
set net_index 0
set cell_index 0
foreach cell $eco_cells {
  lassign $cell cell_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $cell_name"
  }
  set inst [odb::dbInst_create $block $master ${prefix}_[incr cell_index]]
  lappend new_insts $inst
  foreach {pin cone_net} $pins {
    if {![dict exists $net_map $cone_net]} {
      dict set net_map $cone_net [odb::dbNet_create $block ${prefix}_net_[incr net_index]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [dict get $net_map $cone_net]
  }
}
global_connect

# START CONES
# The size of the 1.0 cones, back from the same endpoints to registers and ports, bounds what the
# sweep below may remove.
proc start_cone {net cone_name} {
  upvar $cone_name cone
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_logic $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        start_cone [$input getNet] cone
      }
    }
  }
}

# ENDPOINTS
# A register's data pin, or the input of an output port's buffer, moves to the new cone.
set touched_nets {}
set touched_names {}
set start_cone_cells [dict create]
set start_groups [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin cone_net
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
  } else {
    set bterm [$block findBTerm $name]
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      error "output port $name has no port buffer"
    }
    set iterm [$driver findITerm A]
  }
  set old_net [$iterm getNet]
  start_cone $old_net start_cone_cells
  regsub {\.value\\\[[0-9]+\\\].*$} $name {} group
  set group_cone [expr {[dict exists $start_groups $group] ? [dict get $start_groups $group] : [dict create]}]
  start_cone $old_net group_cone
  dict set start_groups $group $group_cone
  $iterm disconnect
  $iterm connect [dict get $net_map $cone_net]
  lappend touched_nets $old_net
  lappend touched_names [$old_net getName]
}

# SWEEP
# Cells that drive nothing any more are removed, back from the old endpoints, and nets left with no
# pins go with them.
set removed {}
set worklist $touched_nets
while {[llength $worklist]} {
  set worklist [lassign $worklist net]
  if {[$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_logic $inst] || [$inst getName] in $dead_at_start
        || ![dict exists $start_insts [$inst getName]]} {
      continue
    }
    set outputs_free 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [load_count [$other getNet]] > 0} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        lappend worklist [$other getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] cells and $removed_nets nets removed"

# LEAF BUFFERS
# Where a 1.0 net keeps loads of its own, the new cone hangs behind one buffer on it. The 1.0 paths
# then see a single buffer input in place of the cone's gates, and timing repair is free to buffer
# the new branch. Gates hung straight on such a net slowed a 1.0 path by 10 ps.
set leaf_buffer_master [$db findMaster $::env(ECO_LEAF_BUFFER)]
set leaf_buffers 0
foreach leaf $eco_leaves {
  set net [dict get $net_map [lindex $leaf 0]]
  set old_loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $start_insts [[$iterm getInst] getName]]} {
      lappend old_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {![llength $old_loads] && ![llength [$net getBTerms]] || ![llength $new_loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_buffer_master ${prefix}_leaf_[incr leaf_buffers]]
  set branch [odb::dbNet_create $block ${prefix}_leaf_net_$leaf_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend new_insts $buffer
}
global_connect
puts "ECO: $leaf_buffers leaf buffers"

# PLACEMENT
# A new cell starts at the mean of the placed pins that it connects to, and detailed placement then
# moves only the new cells to free sites. Every other cell stays locked up to the end of timing
# repair, which otherwise moved a few of them.
proc mean_location {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [dict get $placed [$other_inst getName]] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set next $placed
  foreach inst $new_insts {
    set location [mean_location $inst $placed]
    if {[llength $location]} {
      dict set next [$inst getName] $location
    }
  }
  set placed $next
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

proc lock_start_cells {block start_insts} {
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  return $unlocked
}
proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start_cells $block $start_insts]
detailed_placement

# WIRES
# Every net whose pins changed loses its wires and is routed again: the new nets, the register
# outputs that gained loads and the nets that lost them.
set rerouted [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
foreach {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# TIMING REPAIR
# Only new cells and new nets may change. Hold is repaired with the flow's margin at the fast corner.
estimate_parasitics -global_routing
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    lappend frozen_cells [sta::db_inst_to_sta $inst]
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
    lappend frozen_nets [sta::db_net_to_sta $net]
  }
}
set_dont_touch $frozen_cells
set_dont_touch $frozen_nets

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
unlock $locked

unset_dont_touch $frozen_cells
unset_dont_touch $frozen_nets

# NAMES
# Cells and nets that repair added take the ECO's prefix too, so that later steps find them.
set buffer_index 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match ${prefix}_* [$inst getName]]} {
    $inst rename ${prefix}_buffer_[incr buffer_index]
  }
}

# REPORT
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set out [open $::env(ECO_REPORT) w]
puts $out "cells_added [llength $added]"
puts $out "cone_cells [llength $eco_cells]"
puts $out "leaf_buffers $leaf_buffers"
puts $out "repair_cells $buffer_index"
puts $out "start_cone_cells [dict size $start_cone_cells]"
dict for {group cells} $start_groups {
  puts $out "start_cone $group [dict size $cells]"
}
puts $out "cells_removed [llength $removed]"
puts $out "nets_rerouted [dict size $rerouted]"
foreach cell $removed {
  puts $out "removed [lindex $cell 0] [lindex $cell 1]"
}
foreach filler $fillers {
  puts $out "filler $filler"
}
close $out

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(ECO_DB)
