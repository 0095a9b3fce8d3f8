export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = punata_met
export DESIGN_NICKNAME = punata_met
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

# SYNTHESIS
# Flops and clock cells are LVT, logic mixes all three flavours. DFFHQx4 has no scan twin.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_VTS = LVT RVT SLVT
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASR* SDF* ICG* \
	DFF*_R DFF*_SL DHL* DLL*
export TIMING_LIBERTY = $(foreach vt,$(SYNTH_VTS),$(filter-out %FAKE.lib,\
	$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
# The layout adds the SRAM flavour, the kit's highest threshold, which only leakage recovery uses.
# The platform's threshold list can't name it, so its files are given here.
export LAYOUT_VTS = $(SYNTH_VTS) SRAM
export SRAM_FLAVOUR_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SRAM_[SF][SF]_nldm_*.lib*))
export LAYOUT_LIBERTY = $(foreach vt,$(LAYOUT_VTS),$(filter-out %FAKE.lib,\
	$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SYNTH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export LAYOUT_LEF = $(SYNTH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/punata_met.v
export SDC_FILE = $(PROJECT_DIR)/constraints/punata_met_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
# The layout is timed at the slow and the fast corner. The SRAM has a typical view only, which
# stands in at both.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach lib,$(SRAM_FLAVOUR_LIBS),$(if $(findstring _SS_,$(lib)),$(lib))) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach lib,$(SRAM_FLAVOUR_LIBS),$(if $(findstring _FF_,$(lib)),$(lib))) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# FLOORPLAN
# The outline is fixed at RTL freeze. It came from the frozen RTL's synthesized cells and SRAMs at 53%
# of a core 1.6 times as wide as it is tall, with margins that keep the die at the same ratio.
export DIE_AREA = 0 0 172.141 107.588
export CORE_AREA = 1.728 1.080 170.370 106.380
# The stock floorplan stage repairs timing without the dont-use list. Its hook sets the list first,
# or the repair places INVxp33 and the SRAM flavour (5,110 cells of the list in the 1.0 floorplan).
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# Spare cells go in after the port buffers and are fixed once detailed placement has legalised them.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/leakage_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/fix_spares.tcl
# Every signal pin is fixed where release 1.0 put it, from the table of its LEF.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/$(DESIGN_NAME)_pins.tsv
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/leakage_hook.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/leakage_hook.tcl
export SCAN_CHAINS = 9

# CLOCK TREE
# The trunk and H-tree are built by hand before the tree builder fills in below the taps. The port
# budgets follow the tree, so the constraints are read again before timing is repaired. The builder
# works below the gates and the ungated buffers, where LVT leaks far less than SLVT.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_CONSTRAINTS = $(SDC_FILE)
# Eight taps, four across and two up. With sixteen, the taps and the unit gate clones that each tile
# needs ran in every cycle for 0.19 mW more at idle (run 15).
export CLOCK_TAPS_X = 4
export CLOCK_TAPS_Y = 2
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-max_skew 20

# TIMING REPAIR
# The SRAM pins want about 50 ps of hold at every corner.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Each stage that swaps thresholds logs the standard cells' leakage at its start and end.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/leakage_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/leakage_hook.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
# Cells with slack to spare move to a higher threshold voltage on the routed database, to cut
# leakage. The flavours share footprint and pins, so the wiring stays as it is.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/leakage_recovery.tcl

# LAYOUT CELLS
# DFFHQx4 has no scan twin, and the small cells crowd the pins. The DC clock gates have 5.9 fF on
# the clock pin against 2.2 fF for the others, and that pin toggles while the gate is closed. The
# SRAM flavour is kept from every repair. Only threshold swaps take cells into it: flops with setup
# slack before the tree's hold repair, and leakage recovery on the routed database. The delay cells of
# the west inputs are the one class of *xp* cells placed, by the tree stage's own step.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASR* ICGx*DC_* *_ASAP7_75t_SRAM
