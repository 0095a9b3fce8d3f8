set corner $::env(PATHS_CORNER)
set folder $::env(PATHS_DIR)
set count $::env(PATHS_COUNT)
set named_ports [expr {[info exists ::env(PATHS_PORTS)] ? $::env(PATHS_PORTS) : ""}]

# LIBRARIES AND LAYOUT
# The other corners' views lie beside the slow ones under the same names.
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted as the hand-off views are, so that layouts of different releases are timed alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/paths_$corner.spef
read_spef $folder/paths_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# REFERENCE REGISTER
set reference [dict get [at_mean_arrival clk] -reference_pin]
set reference_late [get_property $reference arrival_max_rise]
set reference_early [get_property $reference arrival_min_rise]

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

proc wire_um {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  expr {[[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# STAGES OF ONE PATH
# The first row is the launching register, from its clock pin to its output. Every later row is one
# cell, with the wire into its input pin ahead of it, and the last row is the output port.
proc path_stages {path} {
  set block [ord::get_db_block]
  set points [get_property $path points]
  set first [get_full_name [get_property [lindex $points 0] pin]]
  set register [instance_of $first]
  set clock_pin [get_pins $register/CLK]
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  set master [[[$block findInst $register] getMaster] getName]
  set net [get_nets -of_objects [get_pins $first]]
  set stages [list [list $register $master 0.0 [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}] \
    [get_property [get_pins $first] slew_max] [get_property $net capacitance] [wire_um [get_full_name $net]]]]
  set previous [get_property [lindex $points 0] arrival]
  set wire 0.0
  foreach point [lrange $points 1 end] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[string first / $name] < 0} {
      set port [get_ports $name]
      lappend stages [list $name port $delay 0.0 [get_property $port slew_max] \
        [get_property [get_nets -of_objects $port] capacitance] 0.0]
      continue
    }
    if {[get_property [get_pins $name] direction] eq "input"} {
      set wire $delay
      continue
    }
    set instance [instance_of $name]
    set net [get_nets -of_objects [get_pins $name]]
    lappend stages [list $instance [[[$block findInst $instance] getMaster] getName] $wire $delay \
      [get_property [get_pins $name] slew_max] [get_property $net capacitance] [wire_um [get_full_name $net]]]
  }
  list $clock_arrival $stages
}

# NORTH OUTPUTS
set rows {}
foreach port [get_ports {pu_neutral_valid pu_neutral_data[*]}] {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no setup path to $name"
  }
  lassign [path_stages $path] clock_arrival stages

  # The parts must add up to the arrival that the timer gives.
  set sum $clock_arrival
  foreach stage $stages {
    set sum [expr {$sum + [lindex $stage 2] + [lindex $stage 3]}]
  }
  if {abs($sum - [get_property $path arrival]) > 0.05} {
    error "the stages of the path to $name add up to $sum ps, the timer gives [get_property $path arrival] ps"
  }

  set register [lindex $stages 0 0]
  set register_box [[$block findInst $register] getBBox]
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lassign [centre $register_box] register_x register_y
  lassign [centre $pin_box] pin_x pin_y
  set distance [expr {(abs($register_x - $pin_x) + abs($register_y - $pin_y)) / double($dbu)}]
  set group [[$block findInst $register] getGroup]
  lappend rows [list [get_property $path slack] $name $clock_arrival [get_property $path required] $distance \
    [expr {$group eq "NULL" ? "-" : [$group getName]}] $stages]
}
set rows [lsort -real -index 0 $rows]

# SUMMARY
proc total {stages column} {
  set sum 0.0
  foreach stage [lrange $stages 1 end] {
    set sum [expr {$sum + [lindex $stage $column]}]
  }
  return $sum
}

set out [open $folder/north_outputs_$corner.txt w]
puts $out [format "NORTH OUTPUTS AT %s: %d ports, reference %s, late %.2f ps, early %.2f ps" $corner [llength $rows] \
  [get_full_name $reference] $reference_late $reference_early]
puts $out [format "%-22s %7s %7s %7s %7s %7s %7s %7s %6s %6s %6s  %s" port slack clock clk-q cells wires arrival \
  required stages pin_um region register]
foreach row $rows {
  lassign $row slack name clock_arrival required distance group stages
  set register [lindex $stages 0]
  set arrival [expr {$clock_arrival + [lindex $register 3] + [total $stages 2] + [total $stages 3]}]
  puts $out [format "%-22s %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %6d %6.1f %6s  %s" $name $slack $clock_arrival \
    [lindex $register 3] [total $stages 3] [total $stages 2] $arrival $required [expr {[llength $stages] - 2}] \
    $distance [expr {$group eq "-" ? "no" : "yes"}] [lindex $register 1]]
}

# WORST PATHS STAGE BY STAGE
set detailed [lrange $rows 0 [expr {$count - 1}]]
foreach row $rows {
  if {[lindex $row 1] in $named_ports && $row ni $detailed} {
    lappend detailed $row
  }
}
foreach row $detailed {
  lassign $row slack name clock_arrival required distance group stages
  puts $out ""
  puts $out [format "PATH TO %s: slack %.2f ps, required %.2f ps, register %.1f um from the pin, region %s" \
    $name $slack $required $distance $group]
  puts $out [format "  %-60s %-24s %7s %7s %7s %7s %7s" stage master wire_ps cell_ps slew_ps load_fF wire_um]
  puts $out [format "  %-60s %-24s %7s %7.2f" "clock at [lindex $stages 0 0]/CLK" "" "" $clock_arrival]
  foreach stage $stages {
    lassign $stage instance master wire cell slew load length
    puts $out [format "  %-60s %-24s %7.2f %7.2f %7.2f %7.2f %7.2f" $instance $master $wire $cell $slew $load $length]
  }
}
close $out
puts "[llength $rows] north outputs, [llength $detailed] paths in stages, written to $folder/north_outputs_$corner.txt"
