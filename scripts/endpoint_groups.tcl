set corner $::env(PATHS_CORNER)
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 10.0}]

foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_db $::env(LAYOUT_DB)
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {![info exists ::env(PATHS_IDEAL)]}]
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK SOURCE OF A REGISTER
# The first clock gate above the clock pin, through buffers and inverters, or the root port.
proc clock_source {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      return "-"
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "[get_full_name $cell] ($master)"
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

# Clock arrival and clock source of the register that owns a pin, or dashes for a port
proc register_clock {pin} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {$cell ne ""} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      return [list [format %.1f [get_property $clock_pin arrival_max_rise]] [clock_source $clock_pin]]
    }
  }
  return {- -}
}

proc register_group {pin} {
  if {[get_pins -quiet $pin] eq ""} {
    regsub -all {\[[0-9]+\]$} $pin {} pin
    return "port $pin"
  }
  set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]$} $name {} name
  return $name
}

# ENDPOINTS UNDER THE LIMIT
# Setup at the slow corner, hold at the fast one, one path an endpoint, grouped by register name.
set check [dict get {SS max FF min} $corner]
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set groups {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set group [register_group $end]
  if {![dict exists $groups $group]} {
    set points [get_property $path points]
    lassign [register_clock $start] launch launch_source
    lassign [register_clock $end] capture capture_source
    dict set groups $group [dict create slack [get_property $path slack] count 0 start [register_group $start] \
      launch $launch capture $capture launch_source $launch_source capture_source $capture_source \
      stages [expr {[llength $points] / 2}]]
  }
  dict with groups $group {
    incr count
  }
}

puts [format "ENDPOINT GROUPS, %s AT %s, SLACK UNDER %.1f PS" [dict get {max setup min hold} $check] $corner $limit]
puts [format "%8s %6s %7s %7s %6s  %s" slack count launch capture stages "group / from / launch source / capture source"]
foreach group [dict keys $groups] {
  dict with groups $group {
    puts [format "%8.1f %6d %7s %7s %6d  %s" $slack $count $launch $capture $stages $group]
    puts "                                        from $start"
    puts "                                        launch $launch_source"
    puts "                                        capture $capture_source"
  }
}
puts [format "Endpoints under %.1f ps: %d in %d groups" $limit [llength $paths] [dict size $groups]]
