read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS BY GROUP
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "$name is not fixed"
  }
  dict lappend groups [lindex [split $name _] 1] $inst
}
if {![dict size $groups]} {
  error "the layout has no spare cells"
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm
  }
}

# An output drives a load when its net reaches a port or an input of any other cell.
proc drives_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      return 1
    }
  }
  return 0
}

# STATE OF EACH CELL
# A gate or flop is used when one of its data inputs has left the group's tie net or its output
# drives a load. The flop's clock pin sits on a leaf clock either way and does not count. A tie cell
# is used when its net holds an input of a used cell or of a cell outside its group, since an ECO
# that keeps an input on the tie takes the tie with it.
set rows {}
set used_count 0
dict for {group insts} $groups {
  set tie_inst [$block findInst spare_${group}_tie]
  if {$tie_inst eq "NULL"} {
    error "spare group $group has no tie cell"
  }
  set tie_net NULL
  foreach iterm [signal_pins $tie_inst] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    error "spare_${group}_tie drives no net"
  }

  set states {}
  foreach inst $insts {
    if {$inst eq $tie_inst} {
      continue
    }
    set state free
    foreach iterm [signal_pins $inst] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[drives_load $iterm]} {
          set state used
        }
      } elseif {[$mterm getSigType] ne "CLOCK" && [$iterm getNet] ne $tie_net} {
        set state used
      }
    }
    dict set states $inst $state
  }

  set tie_state free
  foreach iterm [$tie_net getITerms] {
    set holder [$iterm getInst]
    if {$holder eq $tie_inst || ![$iterm isInputSignal]} {
      continue
    }
    if {![dict exists $states $holder] || [dict get $states $holder] eq "used"} {
      set tie_state used
    }
  }
  dict set states $tie_inst $tie_state

  dict for {inst state} $states {
    set nets -
    if {$state eq "used"} {
      incr used_count
      set nets [join [lmap iterm [signal_pins $inst] {
        format %s=%s [[$iterm getMTerm] getName] [net_name $iterm]
      }] " "]
    }
    set tie [expr {$inst eq $tie_inst ? "-" : [$tie_inst getName]}]
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $tie $state $nets]
  }
}

# LIST
# One row for each spare cell, with its origin in um as the DEF gives it, the tie cell of its group,
# its state and, for a used cell, the net on each signal pin.
set output [open $::env(SPARE_LIST) w]
puts $output "$::env(DESIGN_NAME) spare cells: [dict size $groups] groups, [llength $rows] cells, $used_count used"
puts $output ""
puts $output [format "%-24s %-22s %9s %9s %-6s %-14s %-5s %s" instance master x_um y_um orient tie state nets]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $output [format "%-24s %-22s %9s %9s %-6s %-14s %-5s %s" {*}$row]
}
close $output
puts "Spare list: [dict size $groups] groups, [llength $rows] cells, $used_count used"
