log_leakage "after the floorplan's repair"

# SCAN FLOPS
# Every flop becomes its scan twin of the same size and flavour, under the same name, with the scan
# enable on SE. The twin has two more pins, so the flop is made anew rather than swapped. The scan
# input is wired when the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge size]} {
    lappend flops [list $inst "SDF${edge}${size}"]
  }
}

foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "[[$inst getMaster] getName] of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join $plain {, }]"
}
puts "Scan flops: [llength $flops]"
log_leakage "after the scan swap"
