# Worst slack of each data port, setup and hold, in each path group. A port without a timed path
# writes no line.
proc write_port_slacks {file_name} {
  set clock_ports {}
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Paths under set_max_delay form a group of their own.
  set groups [concat $clock_names [list "path delay"]]

  set out [open $file_name w]
  puts $out "# port direction check group slack_ps"
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      foreach group $groups {
        set paths [find_timing_paths $side $port -path_delay $check -path_group [list $group] -group_path_count 1]
        if {![llength $paths]} continue
        set label [expr {$group in $clock_names ? $group : "bound"}]
        puts $out [format "%s %s %s %s %.3f" $name $direction [expr {$check eq "max" ? "setup" : "hold"}] \
          $label [get_property [lindex $paths 0] slack]]
        incr count
      }
    }
  }
  close $out
  return $count
}
