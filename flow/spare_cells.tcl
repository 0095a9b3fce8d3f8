source $::env(PROJECT_DIR)/flow/leakage_log.tcl
log_leakage "after global placement and its repair"
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
log_leakage "after the port buffers"
source $::env(PROJECT_DIR)/flow/spare_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Each group holds plain gates and a flop, all RVT. At SS a group leaks about 6.6 nW in RVT against
# 45 nW in LVT, and the idle power has little margin. The flop has no scan twin, so the stitching,
# which takes SDF flops only, leaves it off the chains.
set group_cells {
  inv_x1 INVx1_ASAP7_75t_R
  inv_x2 INVx2_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  oai21  OAI21x1_ASAP7_75t_R
  flop   DFFHQNx1_ASAP7_75t_R
}
set group_width 0
dict for {role name} $group_cells {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare master $name is on the dont-use list ($pattern)"
    }
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is missing"
  }
  dict set masters $role $master
  incr group_width [$master getWidth]
}

# CELL AREA
# A group goes only where a row holds it whole. The rows stop at the SRAM halos, so the SRAMs and
# their halos stay clear of spares.
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax]
}]

proc in_row {x y width row_boxes} {
  foreach row $row_boxes {
    lassign $row left bottom right
    if {$bottom == $y && $left <= $x && $x + $width <= $right} {
      return 1
    }
  }
  return 0
}

# GRID
# One group in each bin of about 10.8 um, and four in a bin where control makes a twentieth or more of
# the cells. Control here is every cell under u_control (the AHB slave, the crossings and the event
# counters) and the port buffers of the AHB pins, which carry the read path to the south edge.
set core [$block getCoreArea]
set pitch 10.8 ;# um
set columns [expr {max(1, round([$core dx] / ($pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($pitch * $dbu)))}]
set bin_width [expr {[$core dx] / double($columns)}]
set bin_height [expr {[$core dy] / double($rows)}]
set control_share 0.05

proc ahb_port_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[string match h* [$bterm getName]] && [$bterm getName] ne "hclk"} {
          return 1
        }
      }
    }
  }
  return 0
}

set counts {}
set control_counts {}
foreach inst $cells {
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $bin_width))}]
  set row [expr {min($rows - 1, int(([$box yCenter] - [$core yMin]) / $bin_height))}]
  dict incr counts ${column}_$row
  if {[string match u_control.* [$inst getName]] || [ahb_port_buffer $inst]} {
    dict incr control_counts ${column}_$row
  }
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set points {}
set dense_bins 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set bin ${column}_$row
    set total [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]
    set control [expr {[dict exists $control_counts $bin] ? [dict get $control_counts $bin] : 0}]
    if {$total && $control >= $control_share * $total} {
      set offsets {0.25 0.75}
      incr dense_bins
    } else {
      set offsets {0.5}
    }
    foreach across $offsets {
      foreach up $offsets {
        set x [expr {[$core xMin] + ($column + $across) * $bin_width - $group_width / 2.0}]
        set y [expr {[$core yMin] + ($row + $up) * $bin_height}]
        set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
        if {[in_row $x $y $group_width $row_boxes]} {
          lappend points [list $x $y]
        }
      }
    }
  }
}

# GROUPS
# The cells of a group stand side by side in one row from the grid point, with the tie cell in the
# middle, and detailed placement legalises them. Every input of the gates and the flop's D take the
# tie, the outputs stay open, and the flop's clock joins a leaf clock. The tie nets are dont_touch as
# well, so that repair never buffers them.
set group 0
set area 0
foreach point $points {
  lassign $point x y
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  dict for {role master} $masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        $iterm connect $tie_net
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
set flops [hang_spare_flops]

set cell_area 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "Spare cells: %d groups (%d bins of %.1f by %.1f um, %d with four groups), %d cells, %d flops, %.1f um2, %.2f%% of the standard-cell area" \
  $group [expr {$columns * $rows}] [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}] $dense_bins \
  [expr {$group * [dict size $masters]}] $flops [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $cell_area}]]

global_connect
log_leakage "after the spare cells"
