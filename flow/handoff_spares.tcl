read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE LIST
# One row for each spare cell, with its origin in um as the DEF gives it, and the tie cell that
# drives its inputs. The tie cells themselves have none.
set rows {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "$name is not fixed"
  }
  set tie ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie [[$driver getInst] getName]
      }
    }
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    set tie -
  } elseif {$tie eq ""} {
    error "$name has no tie cell on its inputs"
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $master [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
    [$inst getOrient] $tie]
  dict set groups [lindex [split $name _] 1] 1
}
if {![llength $rows]} {
  error "the layout has no spare cells"
}

set output [open $::env(SPARE_LIST) w]
puts $output "$::env(DESIGN_NAME) spare cells: [dict size $groups] groups, [llength $rows] cells"
puts $output ""
puts $output [format "%-24s %-22s %9s %9s %-6s %s" instance master x_um y_um orient tie]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $output [format "%-24s %-22s %9s %9s %-6s %s" {*}$row]
}
close $output
puts "Spare list: [dict size $groups] groups, [llength $rows] cells"
