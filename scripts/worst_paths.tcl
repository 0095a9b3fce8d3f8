set corner $::env(PATHS_CORNER)

# The other corners' views lie beside the slow ones under the same names.
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]

# PATHS
# Setup at the slow corner, hold at the fast one. Each group gives its worst few, and the worst of
# all of them are kept.
set check [dict get {SS setup FF hold} $corner]
set count 5
with_output_to_variable text {
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count $count -sort_by_slack \
    -format full_clock_expanded -fields input_pin -no_line_splits -digits 2
}

# SPLIT OF EACH PATH
# Clock arrivals count from their edges, and a path under -ignore_clock_latency has none but the
# reference pin's of an input delay. The port column is the input or output delay of a path
# through a port. Cell delay includes the input
# ports' drivers, and wire delay runs into each input pin and output port.
set row_pattern {^ *(-?[0-9.]+) +(-?[0-9.]+) +([\^v] )?(.*)$}
set paths {}
foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] \x01] 1 end] {
  set lines [split $block \n]
  set start [lindex [lindex $lines 0] 0]
  regexp -line {^Endpoint: (\S+)} $block -> end
  regexp -line {^Path Group: (.*)$} $block -> group
  set phase launch
  set edge 0.0
  set launch -
  set capture -
  set last {}
  set cells 0.0
  set wires 0.0
  set stages 0
  set external -
  set input_delay 0.0
  set launch_edge 0.0
  set arrival {}
  set slack {}
  set end_pin $end
  foreach line $lines {
    if {[regexp {^ *(-?[0-9.]+) +slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
      break
    }
    if {$arrival eq "" && [regexp {^ *(-?[0-9.]+) +data arrival time$} $line -> arrival]} {
      set phase capture
      continue
    }
    if {![regexp $row_pattern $line -> delay time - description]} {
      continue
    }
    set description [string trim $description]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      set edge $time
      set last {}
      continue
    }
    if {![regexp {^(\S+) \((\S+)\)$} $description -> pin cell]} {
      if {$description in {"input external delay" "output external delay"}} {
        set external [expr {$external eq "-" ? $delay : $external + $delay}]
      }
      if {$phase eq "launch" && $description eq "input external delay"} {
        set launch [expr {$time - $delay - $edge}]
        set phase data
        set previous ""
        set input_delay $delay
        set launch_edge $edge
      }
      if {$phase eq "capture" && $capture eq "-" && $last ne "" && $description ne "clock source latency"} {
        set capture [expr {$last - $edge}]
      }
      continue
    }
    switch $phase {
      launch {
        if {[string first "$start/" $pin] == 0} {
          if {$edge != 0.0 || $time != 0.0 || $last ne ""} {
            set launch [expr {$time - $edge}]
          }
          set phase data
          set previous [string range $pin 0 [string last / $pin]-1]
          set launch_edge $edge
        } else {
          set last $time
        }
      }
      data {
        # A pin of the same instance as the row above is reached through the cell, any other
        # through a wire.
        set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
        if {$cell eq "out" || ($cell ne "in" && $instance ne $previous)} {
          set wires [expr {$wires + $delay}]
        } else {
          set cells [expr {$cells + $delay}]
          incr stages
        }
        set previous $instance
        set end_pin $pin
      }
      capture {
        set last $time
        if {$capture eq "-" && [string first "$end/" $pin] == 0} {
          set capture [expr {$time - $edge}]
        }
      }
    }
  }
  # The parts must add up to the arrival that the report gives, to within its rounding.
  if {$slack eq "" || $arrival eq ""} {
    error "no slack or arrival in the report of the path from $start to $end"
  }
  set sum [expr {$launch_edge + ($launch eq "-" ? 0.0 : $launch) + $input_delay + $cells + $wires}]
  if {abs($sum - $arrival) > 0.5} {
    error "the parts of the path from $start to $end add up to $sum ps, the report gives $arrival ps"
  }
  lappend paths [list $slack $launch $capture $external $cells $wires $stages $group $start $end_pin]
}
if {[llength $paths] < $count} {
  error "[llength $paths] $check paths in mode $mode, expected $count at least"
}

# TABLE
proc ps {value} {
  expr {$value eq "-" ? "-" : [format %.1f $value]}
}
puts "WORST $check PATHS, MODE $mode, $corner"
puts [format "  %8s %8s %8s %8s %8s %8s %6s  %s" slack launch capture port cells wires stages group]
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
  lassign $path slack launch capture external cells wires stages group start end
  puts [format "  %8.1f %8s %8s %8s %8.1f %8.1f %6d  %s" $slack [ps $launch] [ps $capture] [ps $external] $cells \
    $wires $stages $group]
  puts "      from $start"
  puts "      to   $end"
}
