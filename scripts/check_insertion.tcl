set limit 350.0
set corner $::env(CLOCK_CORNER)

# The fast corner's views lie beside the slow ones under the same names.
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty [expr {$corner eq "FF" ? [string map {_SS_ _FF_} $library] : $library}]
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# INSERTION DELAY
report_clock_latency -clock clk -digits 1
set latencies {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
if {![llength $latencies]} {
  puts "INSERTION CHECK FAILED: no register on clk"
  exit 1
}
set insertion [tcl::mathfunc::max {*}$latencies]

# PORT REGISTERS
# Their arrivals are only reported here. Sign-off holds them to their mean. The clock gates that
# input valids enable are endpoints too, but not port registers.
set registers {}
foreach pin [get_fanout -from [get_ports {in_* pu_weight*}] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
foreach pin [get_fanin -to [get_ports {met_* pu_neutral*}] -startpoints_only] {
  lappend registers [get_cells -of_objects $pin]
}
set arrivals {}
foreach register [lsort -unique $registers] {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$pin ne ""} {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lappend arrivals $arrival
    puts [format "  %7.1f  %s" $arrival [get_full_name $register]]
  }
}
if {[llength $arrivals]} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Port registers at %s: %d, mean %.1f ps, earliest %.1f, latest %.1f" $corner [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if {$corner eq "SS" && $insertion > $limit} {
  puts [format "INSERTION CHECK FAILED: clk reaches its last register after %.1f ps at %s, over %.0f ps" $insertion $corner $limit]
  exit 1
}
puts [format "INSERTION CHECK PASSED: clk reaches its last register after %.1f ps at %s" $insertion $corner]
