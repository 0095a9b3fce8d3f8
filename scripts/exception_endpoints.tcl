foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# EXCEPTIONS AS THE CONSTRAINTS SET THEM
# Each exception command is recorded with its source text before it runs.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command ::sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND [dict get [info frame -1] cmd] $args]
    ::sdc_COMMAND {*}$args
  }]
}

set mode $::env(SIGNOFF_MODE)
set sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength $exceptions]} {
  error "$sdc sets no exception"
}

# ENDPOINTS OF A PATH SET
# One line for each endpoint. A line of any other form stops the script, so that a changed report
# can't pass as a count.
proc endpoints {args} {
  with_output_to_variable text {
    report_checks {*}$args -group_path_count 1000000 -format end -no_line_splits
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\) +-?[0-9.]+ +-?[0-9.]+ +-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin]} {
      lappend found $pin
    } elseif {[string match {\[WARNING *} $line]} {
      puts $line
    } elseif {![regexp {^$|^(max|min)_delay/(setup|hold) group |^ +Required +Actual$|^Endpoint +Delay +Delay +Slack$|^-+$|^No paths found\.$} $line]} {
      error "unexpected line in the endpoint report: $line"
    }
  }
  lsort -unique $found
}

# COUNTS
# A false path on one side is counted on the other, which reaches the same endpoints.
set file [open $sdc]
set sdc_lines [lmap sdc_line [split [read $file] \n] { string trim $sdc_line }]
close $file

set setup_ends {}
set hold_ends {}
set rows {}
foreach exception $exceptions {
  lassign $exception command text arguments
  set side [expr {$command eq "set_min_delay" ? "hold" : "setup"}]
  set selection {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -glob -- $word {
      -setup { set side setup }
      -hold { set side hold }
      -comment { incr index }
      -from - -to - -through - -rise_* - -fall_* { lappend selection $word [lindex $arguments [incr index]] }
    }
  }
  if {$command eq "set_false_path" && "-setup" ni $arguments && "-hold" ni $arguments} {
    error "$text removes both checks, and its endpoints can't be counted from either side"
  }
  set counted [expr {$command eq "set_false_path" ? ($side eq "setup" ? "min" : "max") : ($side eq "setup" ? "max" : "min")}]
  set ends [endpoints -path_delay $counted {*}$selection]
  if {$side eq "setup"} {
    lappend setup_ends {*}$ends
  } else {
    lappend hold_ends {*}$ends
  }
  set number [expr {[lsearch -exact $sdc_lines $text] + 1}]
  lappend rows [list $number $side [llength $ends] $text]
}

set timed_setup [llength [endpoints -path_delay max]]
set timed_hold [llength [endpoints -path_delay min]]

# TABLE
# An endpoint that two exceptions reach counts in both rows, and once in the distinct figure.
puts "EXCEPTIONS IN MODE $mode ([file tail $sdc])"
puts [format "  %4s  %-5s  %9s  %s" line check endpoints exception]
set total 0
foreach row $rows {
  lassign $row number side count text
  puts [format "  %4s  %-5s  %9d  %s" $number $side $count $text]
  incr total $count
}
foreach side {setup hold} ends [list $setup_ends $hold_ends] timed [list $timed_setup $timed_hold] {
  puts [format "  %4s  %-5s  %9d  distinct endpoints under exceptions, of %d timed" "" $side \
    [llength [lsort -unique $ends]] $timed]
}
puts "EXCEPTED ENDPOINTS $mode: $total in all rows, of $timed_setup timed"
