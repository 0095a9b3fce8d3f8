foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# ENDPOINTS
# The data pin of each changed register, and each changed output port. The patterns are split at
# white space and not read as a Tcl list, which would drop the backslashes before brackets.
set register_patterns [regexp -all -inline {\S+} $::env(ECO_REGISTERS)]
set ports [regexp -all -inline {\S+} $::env(ECO_PORTS)]
set endpoints {}
set matches [dict create]
foreach inst [$block getInsts] {
  foreach pattern $register_patterns {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      dict incr matches $pattern
      if {![[$inst getMaster] isSequential]} {
        error "[$inst getName] matches $pattern but is no register"
      }
      set iterm [$inst findITerm D]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "register [$inst getName] has no connected D pin"
      }
      lappend endpoints [list register [$inst getName] D [$iterm getNet]]
    }
  }
}
foreach pattern $register_patterns {
  if {![dict exists $matches $pattern]} {
    error "no register matches $pattern"
  }
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "$port is no output port"
  }
  lappend endpoints [list port $port {} [$bterm getNet]]
}

# START CELLS
# The names of the cells in the 1.0 layout, from its DEF.
set start_cells [dict create]
set def [open $::env(ECO_START_DEF) r]
set in_components 0
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $def
if {![dict size $start_cells]} {
  error "no cells in $::env(ECO_START_DEF)"
}

# CONES
# Each cone runs back from its endpoint through combinational cells to register outputs, input
# ports and cells that the RTL instantiates. Cells and nets keep their names from synthesis here, and the ECO renames them.
set cone_cells [dict create]
set cone_nets [dict create]
set leaves [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace {net} {
  global cone_cells cone_nets leaves
  set name [$net getName]
  if {[dict exists $cone_nets $name] || [dict exists $leaves $name]} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set leaves $name [list port [$bterm getName] {}]
        return
      }
    }
    error "net $name has no driver"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    dict set leaves $name [list register [$inst getName] [[$driver getMTerm] getName]]
    return
  }

  # A kit cell that the RTL instantiates keeps its name in every netlist, so the cone stops at it
  # as at a register, if the layout kept it. Synthesis names its own cells _N_.
  if {![regexp {(^|\.)_[0-9]+_$} [$inst getName]] && [dict exists $::start_cells [$inst getName]]} {
    dict set leaves $name [list cell [$inst getName] [[$driver getMTerm] getName]]
    return
  }
  dict set cone_nets $name 1
  if {[dict exists $cone_cells [$inst getName]]} {
    return
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      trace [$iterm getNet]
    }
  }
}

# A cone per register group (a counter's bits) or port, for the record. Cells shared by several
# cones count in each.
proc cone_group {name} {
  regsub {\.value\\\[[0-9]+\\\].*$} $name {} group
  return $group
}

set endpoint_list {}
set group_sizes [dict create]
foreach endpoint $endpoints {
  lassign $endpoint kind name pin net
  trace $net
  lappend endpoint_list [list $kind $name $pin [$net getName]]
}
foreach endpoint $endpoint_list {
  lassign $endpoint kind name pin net
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [net_driver [$block findNet $net]]
    if {$driver eq "NULL" || ![dict exists $cone_cells [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set group [cone_group $name]
  if {![dict exists $group_sizes $group]} {
    dict set group_sizes $group [dict create]
  }
  dict set group_sizes $group [dict merge [dict get $group_sizes $group] $seen]
}

# OUTPUT
# A Tcl file of three lists for the ECO script: cells with their pins and nets, the leaves where a
# cone meets a register or an input port, and the endpoints that the cones drive.
set out [open $::env(ECO_CONES) w]
puts $out "set eco_cells {"
dict for {name cell} $cone_cells {
  puts $out "  [list [list $name {*}$cell]]"
}
puts $out "}"
puts $out "set eco_leaves {"
dict for {net leaf} $leaves {
  puts $out "  [list [list $net {*}$leaf]]"
}
puts $out "}"
puts $out "set eco_endpoints {"
foreach endpoint $endpoint_list {
  puts $out "  [list $endpoint]"
}
puts $out "}"
close $out

dict for {group cells} $group_sizes {
  puts "ECO CONE $group [dict size $cells] cells"
}
puts "ECO CONES: [llength $endpoint_list] endpoints, [dict size $cone_cells] cells, [dict size $leaves] leaves"
