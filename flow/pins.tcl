set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN TABLE
set rows {}
set table [open $::env(PIN_TABLE)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name direction layer x y width height
  dict set rows $name [list $direction $layer $x $y $width $height]
}
close $table

# PORTS AGAINST THE TABLE
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $rows $name]} {
    lappend faults "port $name has no row"
  } elseif {[$bterm getIoType] ne [lindex [dict get $rows $name] 0]} {
    lappend faults "port $name is [$bterm getIoType], not [lindex [dict get $rows $name] 0]"
  }
}
foreach name [dict keys $rows] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend faults "row $name has no port"
  }
}
if {[llength $faults]} {
  error "[llength $faults] faults against $::env(PIN_TABLE), first [lindex $faults 0]"
}

# PLACEMENT
# place_pin centres a pin on a whole database unit, so a pin of odd size, such as the 69 nm deep M6
# pins of release 1.0, comes out 1 nm off. Such a box is drawn again from the table.
set redrawn 0
dict for {name row} $rows {
  lassign $row direction layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  set wanted [lmap value [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
    [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] { expr {round($value * $dbu)} }]
  set bpins [[$block findBTerm $name] getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $bpins] != 1 || [llength $boxes] != 1} {
    error "port $name has [llength $bpins] pins and [llength $boxes] shapes after place_pin"
  }
  set box [lindex $boxes 0]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $wanted} {
    set tech_layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create [lindex $bpins 0] $tech_layer {*}$wanted
    incr redrawn
  }
}
puts "Placed [dict size $rows] pins from $::env(PIN_TABLE), $redrawn boxes drawn again"

# NORTH PORT REGISTERS
# The pileup port registers belong at the north edge beside their pins, which leaves the 329 ps inside
# the block to the logic ahead of them. With the pins fixed from the table, the first placement,
# which runs before any pin is read, put them by the scheduler's logic, and the scan chain stitched
# there held them: in run 20's fifth layout they lay 18 to 83 um south of their pins, and the trial
# top missed setup on pu_neutral_data by up to 10.5 ps. A region along the north edge over the north
# pins keeps them there.
set north_depth 8.0 ;# um
set north_pins [lmap name [dict keys $rows] { expr {[string match pu_* $name] ? $name : [continue]} }]
set north_xs [lmap name $north_pins { lindex [dict get $rows $name] 2 }]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block north_port_registers]
odb::dbBox_create $region [expr {round(([tcl::mathfunc::min {*}$north_xs] - $north_depth) * $dbu)}] \
  [expr {[$core yMax] - round($north_depth * $dbu)}] \
  [expr {min([$core xMax], round(([tcl::mathfunc::max {*}$north_xs] + $north_depth) * $dbu))}] [$core yMax]
set group [odb::dbGroup_create $region north_port_registers]
set north_registers 0
foreach inst [$block getInsts] {
  if {[string match {u_neutral_met.u_neutral_scheduler.pu_neutral_*} [$inst getName]] ||
      [string match {u_neutral_met.u_neutral_scheduler.weight_port*} [$inst getName]]} {
    $group addInst $inst
    incr north_registers
  }
}
if {$north_registers != [llength $north_pins]} {
  error "$north_registers north port registers for [llength $north_pins] north pins"
}
puts "North port registers: $north_registers in a region [format %.1f $north_depth] um deep along the north edge"
