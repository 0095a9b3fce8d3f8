foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_shift.sdc
set block [ord::get_db_block]

# CHAIN REPORT
# The report lists each element as the chain number and the database name, in shift order from
# scan_in, with a third word "lockup" for a lockup latch. The names keep their escapes there, so the
# lines are split on white space, not as lists.
set chains [dict create]
set report [open $::env(SCAN_REPORT)]
set number 0
while {[gets $report line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  lassign $fields chain name kind
  if {[llength $fields] ni {2 3} || ([llength $fields] == 3 && $kind ne "lockup") || ![string is digit -strict $chain]} {
    error "$::env(SCAN_REPORT):$number: cannot read '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::env(SCAN_REPORT):$number: $name is not in the database"
  }
  dict lappend chains [scan $chain %d] $inst
}
close $report

set expected {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend expected $chain
}
if {[lsort -integer [dict keys $chains]] ne $expected} {
  error "$::env(SCAN_REPORT): chains [lsort -integer [dict keys $chains]], expected $expected"
}

# CLOCKS
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict lappend clock_of [get_full_name $register] [get_name $clock]
  }
}

# ELEMENTS
# Each element must be fed from the one before it, through hold buffers at most. A lockup latch of
# the kit only passes the bit on, and the timer starts a path at its enable like at a flop's clock.
proc scan_source {pin} {
  return [join [lmap source [get_fanin -to $pin -startpoints_only] { get_full_name $source }] {, }]
}

set chained [dict create]
set rows {}
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set previous $scan_in
  set flops 0
  set latches 0
  set clocks {}
  set names {}
  foreach inst [dict get $chains $chain] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      SDF* {
        incr flops
        set input SI
      }
      DHL* - DLL* {
        incr latches
        set input D
      }
      default { error "chain $chain: $name is a $master, neither a scan flop nor a latch" }
    }
    set source [scan_source [get_pins $name/$input]]
    if {$source ne $previous} {
      error "chain $chain: $name/$input is fed from '$source', not $previous"
    }
    set previous $name/CLK
    if {![dict exists $clock_of $name] || [llength [dict get $clock_of $name]] != 1} {
      error "chain $chain: $name is not clocked by exactly one clock"
    }
    lappend clocks [dict get $clock_of $name]
    lappend names [list $name $master]
    dict set chained $name $chain
  }
  set source [scan_source [get_ports $scan_out]]
  if {$source ne $previous} {
    error "$scan_out is fed from '$source', not $previous"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "chain $chain is clocked by '$clocks'"
  }
  lappend rows [list $chain $clocks $scan_in $scan_out $flops $latches $names]
}

# Every flop of the design should be on a chain, and the SRAMs and spare flops are not.
set unchained 0
set macros 0
set spares 0
foreach register [all_registers -edge_triggered -cells] {
  if {[dict exists $chained [get_full_name $register]]} {
    continue
  }
  if {[[[ord::get_db] findMaster [get_property $register ref_name]] isBlock]} {
    incr macros
  } elseif {[string match spare_* [get_full_name $register]]} {
    incr spares
  } else {
    incr unchained
  }
}

# DESCRIPTION
# Times are in the kit's unit, ps.
set shift_ns {}
foreach clock [all_clocks] {
  lappend shift_ns "[get_name $clock] at [format %g [expr {[get_property $clock period] / 1000.0}]] ns"
}
set total [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 4 }]]}]
set total_latches [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 5 }]]}]

set output [open $::env(SCAN_DESCRIPTION) w]
puts $output "$::env(DESIGN_NAME) scan chains"
puts $output [string repeat = [string length "$::env(DESIGN_NAME) scan chains"]]
puts $output ""
puts $output "$::env(DESIGN_NAME) has full scan with synchronous resets. Its $total scan flops form [llength $rows]\
chains, and no chain mixes clocks. [expr {$unchained ? "$unchained flops are on no chain." : $spares ? "Every flop but the $spares spare flops of the spare list is on a chain." : "Every flop is on a chain."}]\
The $macros SRAMs are outside the chains. The chains are those of the stitching report, traced link by\
link in the final database, and names are given as in the netlist, without the Verilog escape."
puts $output ""
puts $output "Chains"
puts $output "------"
puts $output ""
set rule "=====  =====  ============  ============  =====  ======="
puts $output $rule
puts $output "chain  clock  scan input    scan output   flops  latches"
puts $output $rule
foreach row $rows {
  lassign $row chain clock scan_in scan_out flops latches
  puts $output [format "%-5s  %-5s  %-12s  %-12s  %5d  %7d" $chain $clock $scan_in $scan_out $flops $latches]
}
puts $output $rule
puts $output ""
puts $output "The length of a chain in shift cycles is its number of flops. [expr {$total_latches ?\
"A lockup latch adds no shift cycle." : "The chains hold no lockup latch."}]"
puts $output ""

puts $output "Shift"
puts $output "-----"
puts $output ""
puts $output "- ``scan_en`` and ``test_mode`` are held at 1. The test enable of every clock gate is ``scan_en``,\
so every register is clocked."
puts $output "- The shift-mode constraints time [join $shift_ns { and }]. Each chain shifts on its own clock, and\
the clk and hclk chains may shift together, since no chain mixes clocks."
puts $output "- The scan flops of ASAP7 have only an inverted output, and the next element's scan input takes it.\
The flop at position p holds the bit that entered p shifts earlier, inverted p - 1 times, and scan_out\
shows the bit that entered L shifts earlier on a chain of L flops, inverted L times."
puts $output "- ``make scan-check`` shifts patterns through every chain of the final netlist with ``rst_n``\
and ``hresetn`` high, one clock at a time. Shift with either reset asserted was not simulated."
puts $output ""

puts $output "Capture"
puts $output "-------"
puts $output ""
puts $output "- ``scan_en`` is 0 and ``test_mode`` stays at 1. The clock gates then follow their functional enables."
puts $output "- With ``test_mode`` at 1 the core reset comes straight from ``rst_n``, around the two-flop\
synchronizer, so that it is controllable. The core's reset is synchronous and takes effect at the next\
``clk`` edge. ``rst_n`` must be held steady around each capture edge."
puts $output "- ``hresetn`` is synchronous to ``hclk`` in both modes and has no bypass."
puts $output "- Capture is not timed as a mode of its own. The functional constraints time the same data paths at\
the functional clock rates with ``test_mode`` at 0. Capture has not been simulated."

foreach row $rows {
  lassign $row chain clock scan_in scan_out flops latches names
  set title "Chain $chain"
  puts $output ""
  puts $output $title
  puts $output [string repeat - [string length $title]]
  puts $output ""
  puts $output "From $scan_in to $scan_out on $clock, $flops flops and $latches lockup latches. Each line gives\
the position, the kind and the instance."
  puts $output ""
  set position 0
  foreach element $names {
    lassign $element name master
    if {[string match SDF* $master]} {
      incr position
      puts $output [format "%6d  flop   %s" $position $name]
    } else {
      puts $output [format "%6s  latch  %s" "" $name]
    }
  }
}
close $output
puts "Scan description of [llength $rows] chains, $total flops and $total_latches lockup latches"
