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
export SYNTH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/punata_met.v
export SDC_FILE = $(PROJECT_DIR)/constraints/punata_met_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# FLOORPLAN
# Cells and SRAMs fill 53% of the core, which is 1.6 times as wide as it is tall. The margins
# keep the die at the same ratio.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08 1.08 1.728 1.728
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 9

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# LAYOUT CELLS
# DFFHQx4 has no scan twin, and the small cells crowd the pins.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASR*
