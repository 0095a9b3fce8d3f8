# Worst setup slack at SS of the paths through each net of a list, in the functional mode, or the
# latest clock arrival at the pins of a clock net.
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]

set names {}
set file [open $::env(NEIGHBOUR_NETS) r]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend names [lindex [split [string trim $line]] 0]
  }
}
close $file

set out [open $::env(NEIGHBOUR_TIMING) w]
puts $out "# net clock slack_ps, or net arrival arrival_ps"
set block [ord::get_db_block]
foreach name $names {
  set net [get_nets -quiet [string map {\\ ""} $name]]
  if {$net eq ""} {
    error "NEIGHBOUR TIMING: no net $name"
  }
  set paths [find_timing_paths -through $net -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    # A clock net carries no data path: its latest arrival at the pins that it drives stands in.
    set latest {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && ![string match -nocase *inf* $arrival] && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      puts $out [format "%s - -" $name]
    } else {
      puts $out [format "%s arrival %.2f" $name $latest]
    }
    continue
  }
  set path [lindex $paths 0]
  set clock [get_name [get_property $path endpoint_clock]]
  puts $out [format "%s %s %.1f" $name $clock [get_property $path slack]]
}
close $out
