read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NAMES
# Instance names in the database keep the escapes of the netlist, so they are looked up without them.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc find_inst {name} {
  if {![dict exists $::instances $name]} {
    error "ECO: no instance $name"
  }
  return [dict get $::instances $name]
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 $slash-1]]
  set iterm [$inst findITerm [string range $reference $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $reference"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net behind an input port is the output of the port's one buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "ECO: port $name feeds [llength $loads] pins, not one input buffer"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO: the buffer of port $name drives no net"
}

# PATCH
set gates {}
set loads {}
set bypasses {}
set patch [open $::env(ECO_PATCH) r]
while {[gets $patch line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin signal]} {
          error "ECO: cannot read '$word' in: $line"
        }
        dict set pins $pin $signal
      }
      dict set gates [lindex $words 1] [dict create master [lindex $words 2] pins $pins]
    }
    load {
      if {[llength $words] != 3} {
        error "ECO: cannot read: $line"
      }
      lappend loads [lrange $words 1 2]
    }
    bypass {
      if {[llength $words] != 2} {
        error "ECO: cannot read: $line"
      }
      lappend bypasses [lindex $words 1]
    }
    default {
      error "ECO: cannot read: $line"
    }
  }
}
close $patch
set prefix eco2

# SIGNALS
# Each source is resolved before any edit, so that a stale name stops the stage with the database
# untouched.
proc signal_net {signal} {
  if {[string match port:* $signal]} {
    return [port_net [string range $signal 5 end]]
  }
  if {[string match pin:* $signal]} {
    set net [[find_iterm [string range $signal 4 end]] getNet]
    if {$net eq "NULL"} {
      error "ECO: $signal has no net"
    }
    return $net
  }
  return ""
}

set sources [dict create]
dict for {name gate} $gates {
  dict for {pin signal} [dict get $gate pins] {
    if {[string match ${::prefix}_* $signal]} {
      if {![dict exists $gates [string range $signal [string length $prefix]+1 end]]} {
        error "ECO: $signal is no gate of the patch"
      }
    } else {
      dict set sources $signal [signal_net $signal]
    }
  }
}
foreach load $loads {
  lassign $load reference signal
  find_iterm $reference
  if {![dict exists $gates [string range $signal [string length $prefix]+1 end]]} {
    error "ECO: $signal is no gate of the patch"
  }
}

# BYPASSED BUFFERS
# An output port driven by a buffer that follows the port's own buffer moves onto the port buffer's
# output. The bypassed buffer keeps its place as a load of the port net, with its output open.
proc single_driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "ECO: net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

set bypass_plan {}
foreach port $bypasses {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "ECO: no output port $port"
  }
  set port_net [$bterm getNet]
  set bypassed [[single_driver $port_net] getInst]
  set inner_net [[$bypassed findITerm A] getNet]
  set port_buffer [[single_driver $inner_net] getInst]
  foreach inst [list $bypassed $port_buffer] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      error "ECO: [$inst getName] on port $port is no free buffer"
    }
  }
  if {[llength [$port_net getITerms]] != 1 || [llength [$inner_net getITerms]] != 2} {
    error "ECO: the buffers of port $port drive other loads"
  }
  lappend bypass_plan [list $port $port_net $inner_net $port_buffer $bypassed]
}

# FREE SPARES
# A spare is free while its inputs are on its group's tie net and its output drives nothing.
set tie_nets [dict create]
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        set is_free 0
      } else {
        dict set tie_nets [$inst getName] $net
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set is_free 0
    }
  }
  if {$is_free} {
    lappend free $inst
  }
}
puts "ECO: [llength $free] free spare gates"

# TIES
# The groups hold a TIELO only. An input may stay on it only where 0 does not decide the output: either
# input of a NOR2, the B input or the A1 and A2 pair of an AOI21, and one of A1 and A2 of an OAI21. A
# NAND2 with both inputs on it is the patch's way to a constant 1.
proc tie_allowed {function tied} {
  set tied [lsort $tied]
  switch $function {
    NOR2x1  { return [expr {[llength $tied] <= 1}] }
    NAND2x1 { return [expr {$tied in {{} {A B}}}] }
    AOI21x1 { return [expr {$tied in {{} B {A1 A2}}}] }
    OAI21x1 { return [expr {$tied in {{} A1 A2}}] }
    default { return [expr {[llength $tied] == 0}] }
  }
}

dict for {name gate} $gates {
  set function [dict get $gate master]
  set candidates [lsearch -all -inline -glob [lmap inst $free {[$inst getMaster] getName}] ${function}_*]
  if {![llength $candidates]} {
    error "ECO: no free spare of $function for $name"
  }
  set inputs {}
  foreach mterm [[[ord::get_db] findMaster [lindex $candidates 0]] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs [$mterm getName]
    }
  }
  set tied {}
  foreach pin $inputs {
    if {![dict exists $gate pins $pin]} {
      lappend tied $pin
    }
  }
  if {![tie_allowed $function $tied]} {
    error "ECO: $name leaves $function input [join $tied { and }] on the tie, where 0 decides the output"
  }
  dict set gates $name inputs $inputs
}

# PLACES OF THE ENDS
# The fixed ends of each gate: the drivers of its sources and the 2.0 pins that it drives.
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

dict for {name gate} $gates {
  set ends {}
  dict for {pin signal} [dict get $gate pins] {
    if {[dict exists $sources $signal]} {
      lappend ends [driver_center [dict get $sources $signal]]
    }
  }
  foreach load $loads {
    lassign $load reference signal
    if {$signal eq "${prefix}_$name"} {
      lappend ends [center [[find_iterm $reference] getInst]]
    }
  }
  dict set gates $name ends $ends
}

# CHOICE OF SPARES
# Each gate takes the free spare of its master that is nearest to its ends and to the gates that it
# joins. A first pass goes in patch order, and two more revise each choice with the others in place.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc gate_cost {name place chosen} {
  set cost 0
  foreach end [dict get $::gates $name ends] {
    incr cost [distance $place $end]
  }
  dict for {other gate} $::gates {
    if {$other eq $name || ![dict exists $chosen $other]} {
      continue
    }
    set joined [expr {"${::prefix}_$other" in [dict values [dict get $::gates $name pins]]}]
    if {"${::prefix}_$name" in [dict values [dict get $gate pins]]} {
      set joined 1
    }
    if {$joined} {
      incr cost [distance $place [center [dict get $chosen $other]]]
    }
  }
  return $cost
}

set chosen [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {name gate} $gates {
    set taken [dict values [dict remove $chosen $name]]
    set best ""
    foreach inst $free {
      if {![string match "[dict get $gate master]_*" [[$inst getMaster] getName]] || $inst in $taken} {
        continue
      }
      set cost [gate_cost $name [center $inst] $chosen]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    dict set chosen $name $best
  }
}

# EDIT
# Spares and their tie nets are dont_touch, which refuses any change of their pins. The stage clears
# it on the spares that it uses and on their tie nets, and sets it again once they are wired.
set changed [dict create]
proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}

set new_nets [dict create]
dict for {name gate} $gates {
  set net [odb::dbNet_create $block ${prefix}_$name]
  $net setSigType SIGNAL
  dict set new_nets ${prefix}_$name $net
}

dict for {name inst} $chosen {
  set tie [dict get $tie_nets [$inst getName]]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  note_net $tie
  dict for {pin signal} [dict get $gates $name pins] {
    set net [expr {[dict exists $new_nets $signal] ? [dict get $new_nets $signal] : [dict get $sources $signal]}]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    note_net $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      note_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $new_nets ${prefix}_$name]
    }
  }
}

foreach load $loads {
  lassign $load reference signal
  set iterm [find_iterm $reference]
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $signal]
}
dict for {name net} $new_nets {
  note_net $net
}

foreach plan $bypass_plan {
  lassign $plan port port_net inner_net port_buffer bypassed
  note_net $port_net
  note_net $inner_net
  foreach {iterm net} [list [$port_buffer findITerm Y] $port_net [$bypassed findITerm A] $port_net \
      [$bypassed findITerm Y] $inner_net] {
    $iterm disconnect
    $iterm connect $net
  }
}

dict for {name inst} $chosen {
  $inst setDoNotTouch 1
  [dict get $tie_nets [$inst getName]] setDoNotTouch 1
}

# WIRES
# Every net whose pins changed loses its wire and is routed again, and no other.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# REPORT
set report [open $::env(ECO_REPORT) w]
puts $report "# gate master spare x_um y_um ends_um"
dict for {name inst} $chosen {
  lassign [center $inst] x y
  set reach [gate_cost $name [center $inst] $chosen]
  puts $report [format "gate %-12s %-8s %-16s %8.3f %8.3f %8.3f" $name [dict get $gates $name master] [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$reach / double($dbu)}]]
}
foreach load $loads {
  puts $report "load [join $load { }]"
}
foreach plan $bypass_plan {
  lassign $plan port port_net inner_net port_buffer bypassed
  puts $report "bypass $port [$bypassed getName] [$port_buffer getName]"
}
foreach name [lsort [dict keys $changed]] {
  puts $report "net $name"
}
close $report
puts "ECO: [dict size $chosen] spare gates used, [llength $loads] pins moved, [llength $bypass_plan] buffers bypassed, [dict size $changed] nets to route"

write_db $::env(ECO_DB)
