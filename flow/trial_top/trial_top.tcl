source $::env(PROJECT_DIR)/scripts/port_slack.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)
source $platform/setRC.tcl

# FLOORPLAN
# The block sits at a multiple of every track pitch and of the row height, so that its pins stay on
# the top's tracks. The margin around it leaves room for the fan-out to the edges.
set block_x 20.016
set block_y 17.28
set block_master [[[ord::get_db_block] findInst u_block] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {2 * $block_x + [$block_master getWidth] / double($dbu)}]
set die_height [expr {2 * $block_y + [$block_master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.728 1.08 [expr {$die_width - 1.728}] [expr {$die_height - 1.08}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_block -location [list $block_x $block_y] -orientation R0 -status FIRM
puts [format "Top die %.3f by %.3f um, block at %.3f %.3f" $die_width $die_height $block_x $block_y]

# PINS
place_pins -hor_layers M6 -ver_layers M5

# ROUTING
# M8 and M9 are kept for the power grid, so signals end at M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -guide_file $results/route.guide
detailed_route -output_drc $results/route_drc.rpt
write_def $results/punata_met_top.def

# CONNECTIONS
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Unrouted signal nets: [llength $unrouted] [lrange $unrouted 0 9]"

# TIMING
# The block's SS view against the same budgets at the top's pins, with the top's wires extracted.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/punata_met_top.spef
read_spef $results/punata_met_top.spef
source $::env(VIEW_REFERENCE)
read_sdc $::env(TOP_SDC)
report_checks -path_delay min_max -group_path_count 3 -format end
puts "[write_port_slacks $::env(VIEW_SLACKS)] port slacks written to $::env(VIEW_SLACKS)"
