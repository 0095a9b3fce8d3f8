read_db $::env(ECO_PATCHED_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTED NETS
# The nets that the scratch route wired, as its DEF gives them, each drawn into the patched database
# shape for shape. A net that already has a wire here was never meant to be routed again.
set routes [dict create]
set name ""
set file [open $::env(ECO_ROUTED_NETS) r]
set inside 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[string match "NETS *" $line]} {
    set inside 1
    continue
  }
  if {$line eq "END NETS"} {
    set inside 0
  }
  if {!$inside} {
    continue
  }
  if {[string match "- *" $line]} {
    set name [string map {\\ ""} [lindex [split $line] 1]]
    dict set routes $name {}
    continue
  }
  set statement [string trimright $line " ;"]
  if {[regexp {^(?:\+ ROUTED|NEW) (\S+)} $statement]} {
    dict lappend routes $name $statement
  }
}
close $file

proc to_number {value previous} {
  expr {$value eq "*" ? $previous : $value}
}

set encoder [odb::dbWireEncoder]
set shapes 0
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
puts $report "# net length_um layers"
dict for {name statements} $routes {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO: net $name is wired already"
  }
  if {![llength $statements]} {
    puts $report [format "%-34s %8.3f %s" $name 0 -]
    continue
  }
  set length 0
  set layers {}
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    if {[regexp {^(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)( \d+)? \) \( (\S+) (\S+)( \d+)? \)$} $statement \
        -> layer x1 y1 extension1 x2 y2 extension2]} {
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x1 $y1 {*}$extension1
      $encoder addPoint [to_number $x2 $x1] [to_number $y2 $y1] {*}$extension2
      incr length [expr {abs([to_number $x2 $x1] - $x1) + abs([to_number $y2 $y1] - $y1)}]
      lappend layers $layer
    } elseif {[regexp {^(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $statement -> layer x y left bottom right top]} {
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addRect $left $bottom $right $top
    } elseif {[regexp {^(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) (\S+)$} $statement -> layer x y via_name]} {
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      set via [$tech findVia $via_name]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          error "ECO: net $name uses via $via_name, which the patched database lacks"
        }
        $encoder addVia $via
      }
    } else {
      error "ECO: cannot read the wiring of $name: $statement"
    }
    incr shapes
  }
  $encoder end
  puts $report [format "%-34s %8.3f %s" $name [expr {$length / double($dbu)}] [join [lsort -unique $layers] ,]]
}
close $report
puts "ECO: [dict size $routes] nets wired, $shapes paths"

write_db $::env(ECO_DB)
