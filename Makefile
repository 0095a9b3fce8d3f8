include flow/config.mk
include tools/tools.mk

BUILD := build
THREADS ?= 8
SIGNOFF_SDC_DIR := /opt/signoff

RTL_FILES := rtl/punata_met_pkg.sv $(filter-out rtl/punata_met_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR := $(CURDIR)/$(BUILD)/synth
STAMPS := $(BUILD)/stamps

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# A stage of the layout flow, with its log under build/logs.
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "Layout stage $(1), log in $(BUILD)/logs/$(1).log"
	@$(ORFS) $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: ci all synth floorplan global-place place cts global-route route final ci-flow check-floorplan equivalence early \
	report-placed images targets check-vt check-gating check-insertion check-outline signoff clean FORCE
all: final

# CONTENT CHECKSUMS
# A stage runs again when the checksum of its inputs changes, not when a date does.
# Settings given on the command line count as inputs too.
define checksum
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),"$(name)=$($(name))"); } > $$new; \
	cmp -s $$new $@ && rm $$new || mv $$new $@
endef

$(STAMPS)/synth.sum: $(RTL_FILES) constraints/punata_met_func.sdc tools/synth.tcl flow/config.mk FORCE
	$(call checksum,SYNTH_EFFORT SYNTH_VTS SYNTH_DONT_USE)

$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/$(DESIGN_NAME).v $(SDC_FILE) flow/config.mk flow/scan_replace.tcl \
		flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl FORCE
	$(call checksum,DIE_AREA CORE_AREA LAYOUT_DONT_USE)

$(STAMPS)/global-place.sum: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pins.tcl flow/port_buffers.tcl FORCE
	$(call checksum,PLACE_DENSITY SCAN_CHAINS)

$(STAMPS)/place.sum: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call checksum,PLACE_DENSITY)

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb $(SDC_FILE) flow/clock_tree.tcl flow/clock_tree_repair.tcl \
		flow/parasitics.tcl FORCE
	$(call checksum,CORNERS CTS_ARGS CLOCK_TAPS_X CLOCK_TAPS_Y SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN)

$(STAMPS)/global-route.sum: $(RESULTS)/4_cts.odb FORCE
	$(call checksum,CORNERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MAX_ROUTING_LAYER)

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call checksum,MAX_ROUTING_LAYER)

$(STAMPS)/final.sum: $(RESULTS)/5_route.odb flow/leakage_recovery.tcl FORCE
	$(call checksum)

# SYNTHESIS
synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)
	$(run_synthesis)

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,clean_synth clean_floorplan do-yosys do-1_synth do-floorplan)

# PLACEMENT
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global-place.sum
	$(call run_stage,global-place,clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: $(RESULTS)/3_place.odb $(BUILD)/$(DESIGN_NAME)_placed.def

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(call run_stage,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(BUILD)/$(DESIGN_NAME)_placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout_script,flow/write_def.tcl,$(BUILD)/write_def.log)

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts,do-4_1_cts do-4_cts)

# ROUTING
# The router stops at global routing on any overflow.
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global-route.sum
	$(call run_stage,global-route,do-5_1_grt)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(call run_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL DATABASE, GDS, DEF AND NETLIST
# Sign-off reads the layout as DEF, written from the final database.
final: $(BUILD)/$(DESIGN_NAME)_final.def $(BUILD)/$(DESIGN_NAME)_final.v

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(call run_stage,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call run_stage,gds,do-gds)

$(BUILD)/$(DESIGN_NAME)_final.def: $(RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout_script,flow/write_def.tcl,$(BUILD)/write_def_final.log)

$(BUILD)/$(DESIGN_NAME)_final.v: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.v $@

# HAND-OFF VIEWS
# The block's views for chip integration, in build/handoff. They are made from the final database
# alone, and if it is missing the target stops instead of starting a layout run.
HANDOFF = $(BUILD)/handoff
HANDOFF_SOURCES = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "Hand-off view $$view is missing or empty"; exit 1; }; done
	@ls -l $^

define check_view
	@test -s $(1) || { echo "Hand-off view $(1) is missing or empty"; rm -f $(1); exit 1; }
endef

# The views follow the checksum of the final results. The results are no prerequisite, so that their
# rules never run from here.
$(STAMPS)/handoff.sum: FORCE
	@for file in $(HANDOFF_SOURCES); do \
		test -s $$file || { echo "$$file is missing, run make final first"; exit 1; }; done
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(HANDOFF_SOURCES) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(HANDOFF)/$(DESIGN_NAME).gds: $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@
	$(call check_view,$@)

$(HANDOFF)/$(DESIGN_NAME).v: $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@
	$(call check_view,$@)

$(HANDOFF)/$(DESIGN_NAME).lef: $(STAMPS)/handoff.sum flow/handoff_lef.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_LEF=$@ \
		$(call run_layout_script,flow/handoff_lef.tcl,$(BUILD)/logs/handoff_lef.log)
	$(call check_view,$@)

# Timing views are written without the input driving cells, which write_timing_model would count
# into every arc.
$(BUILD)/$(DESIGN_NAME)_views.sdc: $(SDC_FILE)
	sed '/set_driving_cell/d' $< > $@

# Extraction and timing view of one corner, in a session of its own. With several corners loaded,
# every view gets the slow clock-to-output.
$(HANDOFF)/$(DESIGN_NAME)_%.lib $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(STAMPS)/handoff.sum \
		$(BUILD)/$(DESIGN_NAME)_views.sdc flow/handoff.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	LAYOUT_DB=$(RESULTS)/6_final.odb HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
		HANDOFF_SDC=$(BUILD)/$(DESIGN_NAME)_views.sdc \
		$(call run_layout_script,flow/handoff.tcl,$(BUILD)/logs/handoff_$*.log)
	$(call check_view,$(HANDOFF)/$(DESIGN_NAME)_$*.lib)
	$(call check_view,$(HANDOFF)/$(DESIGN_NAME)_$*.spef)

# Each mode's constraints as the timer reads them, written at the slow corner with the test inputs held.
$(HANDOFF)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(HANDOFF)/$(DESIGN_NAME)_SS.spef \
		flow/handoff_sdc.tcl
	@mkdir -p $(BUILD)/logs
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(HANDOFF)/$(DESIGN_NAME)_SS.spef SIGNOFF_MODE=$* LAYOUT_SDC=$@ \
		$(call run_layout_script,flow/handoff_sdc.tcl,$(BUILD)/logs/handoff_$*_sdc.log)
	$(call check_view,$@)

# CHECKS
# The floorplan and scan targets on the placed design, and what the flow through global placement
# must never leave: unconstrained endpoints, constraints that match nothing, illegal SRAMs and
# unconnected supplies.
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$(RESULTS)/1_synth.odb AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/design_area.tcl,$(BUILD)/synth_area.log)
	LAYOUT_DB=$< SYNTH_AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	grep -q '^FLOORPLAN CHECK PASSED' $(BUILD)/check_floorplan.log

ci-flow: $(RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$< $(call run_layout_script,scripts/check_placed.tcl,$(BUILD)/check_placed.log)
	grep -q '^PLACED CHECK PASSED' $(BUILD)/check_placed.log
	$(call check_constraint_log,$(BUILD)/check_placed.log)
	$(MAKE) --no-print-directory check-floorplan

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with scan held off.
equivalence: $(RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$< NETLIST=$(BUILD)/$(DESIGN_NAME)_global_place.v \
		$(call run_layout_script,tools/equivalence_netlist.tcl,$(BUILD)/equivalence_netlist.log)
	$(call run_equivalence,$(BUILD)/$(DESIGN_NAME)_global_place.v)

# EARLY SIGN-OFF
# Constraints and taps on the DEF of the placement that CI makes.
EARLY_DB ?= $(RESULTS)/3_3_place_gp.odb
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(EARLY_DB)
	LAYOUT_DB=$< LAYOUT_DEF=$(BUILD)/$(DESIGN_NAME)_early.def \
		$(call run_layout_script,flow/write_def.tcl,$(BUILD)/write_def_early.log)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(DESIGN_NAME)_early.def --out $(BUILD)/signoff/early

# REPORTS
report-placed: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< $(call run_layout_script,scripts/report_placed.tcl,$(BUILD)/report_placed.txt)
	sed -n '/^SLACK/,/^ENDPOINTS/p' $(BUILD)/report_placed.txt

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# SLVT share, clock gating and core clock insertion on the final layout, and its outline and
# utilization by the floorplan check.
FINAL_DB = $(RESULTS)/6_final.odb

targets: check-vt check-gating check-insertion check-outline

check-vt: $(FINAL_DB)
	LAYOUT_DB=$< $(call run_layout_script,scripts/check_vt_share.tcl,$(BUILD)/check_vt_share.log)
	tail -n 1 $(BUILD)/check_vt_share.log

check-gating: $(FINAL_DB)
	LAYOUT_DB=$< $(call run_layout_script,scripts/check_clock_gating.tcl,$(BUILD)/check_clock_gating.log)
	tail -n 1 $(BUILD)/check_clock_gating.log

check-insertion: $(FINAL_DB)
	LAYOUT_DB=$< CLOCK_CORNER=FF $(call run_layout_script,scripts/check_insertion.tcl,$(BUILD)/clock_fast.log)
	LAYOUT_DB=$< CLOCK_CORNER=SS $(call run_layout_script,scripts/check_insertion.tcl,$(BUILD)/check_insertion.log)
	tail -n 2 $(BUILD)/clock_fast.log $(BUILD)/check_insertion.log

check-outline: $(FINAL_DB)
	LAYOUT_DB=$(RESULTS)/1_synth.odb AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/design_area.tcl,$(BUILD)/synth_area.log)
	LAYOUT_DB=$< SYNTH_AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/check_floorplan.tcl,$(BUILD)/check_outline.log)
	grep -E '^(Die|Synthesized|FLOORPLAN)' $(BUILD)/check_outline.log

# SIGN-OFF
# From a clean build to GDS, then the sign-off command, the targets above and the project checks.
# All run to the end, and any failing fails the target.
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory final
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full; status=$$?; \
		$(MAKE) --no-print-directory -k targets checks || status=1; exit $$status

# PICTURES
# Drawn from the final DEF into build/images and copied to doc/, where the documents show them.
PICTURES := placement clock_tree layout

images: $(addprefix doc/,$(addsuffix .png,$(PICTURES)))

.PRECIOUS: $(BUILD)/images/%.png

doc/%.png: $(BUILD)/images/%.png
	cp $< $@

$(BUILD)/images/%.png: $(BUILD)/$(DESIGN_NAME)_final.def flow/draw_block.py
	@mkdir -p $(@D)
	python3 flow/draw_block.py $* $< $@ --lef $(SYNTH_LEF) > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	@cat $(@D)/$*.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/logs $(BUILD)/equivalence $(BUILD)/signoff/early \
		$(BUILD)/$(DESIGN_NAME)_final.def $(BUILD)/$(DESIGN_NAME)_final.v

FORCE:

# CONTINUOUS INTEGRATION
# Sign-off's function checks on the sources, the flow through global placement with its checks,
# the equivalence proof of that netlist against the RTL, and the early sign-off run on its layout.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early

# TESTBENCH AND PROJECT CHECKS
include tb/bench.mk
include tools/checks.mk
