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

FINAL_DB = $(RESULTS)/6_final.odb
FINAL_DEF = $(BUILD)/$(DESIGN_NAME)_final.def

# SPEED GRADES
# One layout serves both grades of the core clock. It is built at 1.125 GHz, the default of the period
# table in the functional constraints, and signed off there and at the specification's 1.0625 GHz.
# Every period comes from that table. What depends on the clock is made for SPEED_GRADE, with its
# reports under build/GRADE.
LAYOUT_GRADE := 1125
SPEC_GRADE := 1062
SPEED_GRADE ?= $(LAYOUT_GRADE)
SPEED_GRADES := $(shell tclsh scripts/speed_grades.tcl $(SDC_FILE))

ifneq ($(sort $(LAYOUT_GRADE) $(SPEC_GRADE)),$(sort $(SPEED_GRADES)))
$(error the period table of $(SDC_FILE) holds grades '$(SPEED_GRADES)', not $(LAYOUT_GRADE) and $(SPEC_GRADE))
endif
ifneq ($(words $(SPEED_GRADE)) $(filter $(SPEED_GRADES),$(SPEED_GRADE)),1 $(SPEED_GRADE))
$(error SPEED_GRADE is one of $(SPEED_GRADES), not '$(SPEED_GRADE)')
endif
export SPEED_GRADE

# $(1) grade: its period in ps and in ns, its build folder, and the name of its sign-off
# configuration, which its hand-off views share. The specification's grade keeps the design's name.
grade_period = $(shell tclsh scripts/speed_grades.tcl $(SDC_FILE) $(1))
grade_build = $(BUILD)/$(1)
grade_name = $(DESIGN_NAME)$(if $(filter-out $(SPEC_GRADE),$(1)),_$(1))

CLOCK_PERIOD := $(call grade_period,$(SPEED_GRADE))
CLOCK_PERIOD_PS = $(word 1,$(CLOCK_PERIOD))
CLOCK_PERIOD_NS = $(word 2,$(CLOCK_PERIOD))
CONFIGURATION = $(call grade_name,$(SPEED_GRADE))
GRADE_BUILD = $(call grade_build,$(SPEED_GRADE))

# The stages, the goals that may start them, and those that take both grades in turn run at the
# layout grade alone, so that no grade but the layout's can start or change a layout run. Checks that
# only read the layout take any grade.
LAYOUT_GOALS = all synth floorplan global-place place cts global-route route final ci-flow \
	check-placed-pins equivalence early report-placed ci signoff release
ifneq ($(SPEED_GRADE),$(LAYOUT_GRADE))
ifneq ($(filter $(LAYOUT_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error $(filter $(LAYOUT_GOALS),$(or $(MAKECMDGOALS),all)) runs at grade $(LAYOUT_GRADE) alone, not at SPEED_GRADE=$(SPEED_GRADE))
endif
endif

# A stage's recipe stops at any other grade too, for a target that names a flow result.
define layout_grade_only
$(if $(filter-out $(LAYOUT_GRADE),$(SPEED_GRADE)),$(error $@ is a layout result, built at grade $(LAYOUT_GRADE) alone, not at $(SPEED_GRADE)))
endef

# A stage of the layout flow, with its log under build/logs.
define run_stage
	$(layout_grade_only)
	@mkdir -p $(BUILD)/logs
	@echo "Layout stage $(1), log in $(BUILD)/logs/$(1).log"
	@$(ORFS) $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: ci all synth floorplan global-place place cts global-route route final ci-flow check-floorplan equivalence early \
	report-placed report-scan images targets check-vt check-gating check-insertion check-outline signoff clean FORCE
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
	$(call checksum,SYNTH_EFFORT SYNTH_VTS SYNTH_DONT_USE SPEED_GRADE)

$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/$(DESIGN_NAME).v $(SDC_FILE) flow/config.mk flow/scan_replace.tcl \
		flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl FORCE
	$(call checksum,DIE_AREA CORE_AREA LAYOUT_DONT_USE SPEED_GRADE)

$(STAMPS)/global-place.sum: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/clock_grid.tcl flow/pins.tcl flow/port_buffers.tcl \
		flow/leakage_hook.tcl flow/leakage_log.tcl FORCE
	$(call checksum,PLACE_DENSITY SCAN_CHAINS CLOCK_TAPS_X CLOCK_TAPS_Y)

$(STAMPS)/place.sum: $(RESULTS)/3_3_place_gp.odb flow/scan_stitch.tcl flow/clock_grid.tcl flow/leakage_hook.tcl flow/leakage_log.tcl FORCE
	$(call checksum,PLACE_DENSITY SCAN_CHAINS CLOCK_TAPS_X CLOCK_TAPS_Y)

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb $(SDC_FILE) flow/clock_tree.tcl flow/clock_grid.tcl flow/clock_tree_repair.tcl flow/leakage_log.tcl \
		flow/parasitics.tcl FORCE
	$(call checksum,CORNERS CTS_ARGS CLOCK_TAPS_X CLOCK_TAPS_Y SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SPEED_GRADE)

$(STAMPS)/global-route.sum: $(RESULTS)/4_cts.odb flow/leakage_hook.tcl flow/leakage_log.tcl FORCE
	$(call checksum,CORNERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MAX_ROUTING_LAYER SPEED_GRADE)

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call checksum,MAX_ROUTING_LAYER)

$(STAMPS)/final.sum: $(RESULTS)/5_route.odb flow/leakage_recovery.tcl FORCE
	$(call checksum,SPEED_GRADE)

# SYNTHESIS
synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(STAMPS)/synth.sum
	$(layout_grade_only)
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
# alone, and if it is missing the target stops instead of starting a layout run. The layout views
# serve both grades. The constraints of each mode and the power reports follow the clock, so there is
# a set for each grade, named after its sign-off configuration: punata_met_func.sdc at the
# specification's grade and punata_met_1125_func.sdc at 1.125 GHz, for example.
HANDOFF = $(BUILD)/handoff
HANDOFF_SOURCES = $(addprefix $(RESULTS)/,6_final.odb 6_final.gds 6_final.v scan_chains.txt)
HANDOFF_MODES = func shift
HANDOFF_POWER_RUNS = workload quarter idle

# $(1) grade
grade_sdc_views = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(call grade_name,$(1))_$(mode).sdc)
grade_power_views = $(foreach run,$(HANDOFF_POWER_RUNS),$(HANDOFF)/$(call grade_name,$(1))_power_$(run).rpt) \
	$(addprefix $(HANDOFF)/$(call grade_name,$(1))_power_,table.txt breakdown.txt)

# The text views are committed under handoff/, and sign-off holds each equal to the one just built.
# The netlist, GDS and SPEF are not committed, and the manifest names them by checksum.
HANDOFF_TEXT = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.lef $(foreach corner,SS TT FF,_$(corner).lib) _scan.txt) \
	$(foreach grade,$(SPEED_GRADES),$(call grade_sdc_views,$(grade)) $(call grade_power_views,$(grade)))
HANDOFF_VIEWS = $(HANDOFF_TEXT) \
	$(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .v $(foreach corner,SS TT FF,_$(corner).spef))
HANDOFF_MANIFEST = $(HANDOFF)/$(DESIGN_NAME)_manifest.txt

.PHONY: handoff handoff-commit
handoff: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST)
	@for view in $^; do test -s $$view || { echo "Hand-off view $$view is missing or empty"; exit 1; }; done
	@ls -l $^

# The manifest is committed with the views but has no place in sign-off's comparison, because it
# names the commit that it was built from, and that is never the commit that holds it.
handoff-commit: handoff
	cp $(HANDOFF_TEXT) $(HANDOFF_MANIFEST) handoff/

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
	$(call drop_tool_header,$@)
	$(call check_view,$@)

# Timing views are written without the input driving cells, which write_timing_model would count
# into every arc. Each grade's copy fixes its grade in place of the environment's, and stops if the
# constraints no longer choose the grade in one line.
VIEW_SDC_FILES = $(foreach grade,$(SPEED_GRADES),$(call grade_build,$(grade))/$(DESIGN_NAME)_views.sdc)

$(VIEW_SDC_FILES): $(BUILD)/%/$(DESIGN_NAME)_views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e 's/^set speed_grade .*/set speed_grade $*/' $< > $@
	@test $$(grep -c '^set speed_grade ' $@) -eq 1 && grep -qx 'set speed_grade $*' $@ \
		|| { rm -f $@; echo "No single line 'set speed_grade' in $<"; exit 1; }

# Extraction and timing view of one corner, in a session of its own. With several corners loaded,
# every view gets the slow clock-to-output. The arcs count from the clock pin and do not depend on
# the period, so both grades take the views written at the layout's.
LIBERTY_VIEW_SDC = $(call grade_build,$(LAYOUT_GRADE))/$(DESIGN_NAME)_views.sdc

$(HANDOFF)/$(DESIGN_NAME)_%.lib $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(STAMPS)/handoff.sum $(LIBERTY_VIEW_SDC) flow/handoff.tcl $(LAYOUT_TIMER_TCL)
	@mkdir -p $(@D) $(BUILD)/logs
	LAYOUT_DB=$(RESULTS)/6_final.odb HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(LIBERTY_VIEW_SDC) \
		$(call run_layout_script,flow/handoff.tcl,$(BUILD)/logs/handoff_$*.log)
	$(call drop_tool_header,$(HANDOFF)/$(DESIGN_NAME)_$*.lib)
	$(call check_view,$(HANDOFF)/$(DESIGN_NAME)_$*.lib)
	$(call check_view,$(HANDOFF)/$(DESIGN_NAME)_$*.spef)

# Each mode's constraints as the timer reads them at one grade, written at the slow corner with the
# test inputs held. $(1) grade, $(2) mode
define handoff_sdc
	@mkdir -p $(call grade_build,$(1))/logs
	SPEED_GRADE=$(1) LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(HANDOFF)/$(DESIGN_NAME)_SS.spef SIGNOFF_MODE=$(2) LAYOUT_SDC=$@ \
		$(call run_layout_script,flow/handoff_sdc.tcl,$(call grade_build,$(1))/logs/handoff_$(2)_sdc.log)
	$(call drop_tool_header,$@)
	$(call check_view,$@)
endef

# SCAN DESCRIPTION
# The chains of the scan report, each link traced in the final database from scan_in to scan_out.
$(HANDOFF)/$(DESIGN_NAME)_scan.txt: $(STAMPS)/handoff.sum constraints/$(DESIGN_NAME)_shift.sdc flow/handoff_scan.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	LAYOUT_DB=$(RESULTS)/6_final.odb SCAN_REPORT=$(RESULTS)/scan_chains.txt SCAN_DESCRIPTION=$@ SIGNOFF_MODE=shift \
		$(call run_layout_script,flow/handoff_scan.tcl,$(BUILD)/logs/handoff_scan.log)
	$(call check_view,$@)

# POWER REPORTS
# Taken from the power check of each grade, which runs for about 20 minutes and is never started
# from here. Its copies of the netlist and parasitics must equal the final ones, or its reports are
# of another layout. $(1) grade
power_inputs = $(addprefix $(call grade_build,$(1))/power/,netlist.v parasitics.spef power_table.txt breakdown.txt \
	$(foreach run,$(HANDOFF_POWER_RUNS),$(run).rpt $(run).vcd $(run).instances.json))

define power_stamp
	@for file in $(call power_inputs,$(1)); do \
		test -s $$file || { echo "$$file is missing, run make power-check SPEED_GRADE=$(1) first"; exit 1; }; done
	@cmp -s $(call grade_build,$(1))/power/netlist.v $(RESULTS)/6_final.v \
		&& cmp -s $(call grade_build,$(1))/power/parasitics.spef $(RESULTS)/6_final.spef \
		|| { echo "$(call grade_build,$(1))/power is not of the final netlist and parasitics, run make power-check SPEED_GRADE=$(1) again"; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(call power_inputs,$(1)) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@
endef

# Each run's power groups as the check reported them, and the instances that draw most, from the
# check's instance table of the same run. $(1) grade, $(2) run
HANDOFF_POWER_INSTANCES = 30

define power_report
	@mkdir -p $(@D)
	@sed -n '/^Annotated/,$$p' $(call grade_build,$(1))/power/$(2).rpt | grep -v STA-1212 > $@.groups
	@grep -q '^Total ' $@.groups || { rm -f $@.groups; echo "No power groups in $(call grade_build,$(1))/power/$(2).rpt"; exit 1; }
	@python3 scripts/power_instances.py $(call grade_build,$(1))/power/$(2).instances.json --count $(HANDOFF_POWER_INSTANCES) \
		> $@.instances || { rm -f $@.groups $@.instances; exit 1; }
	@{ echo "Power of bench run $(2) at $(POWER_CORNER) with the core clock at $(word 1,$(call grade_period,$(1))) ps, in W"; echo; \
		cat $@.groups; echo; echo "The $(HANDOFF_POWER_INSTANCES) instances that draw most"; echo; cat $@.instances; } > $@
	@rm -f $@.groups $@.instances
	$(call check_view,$@)
endef

# The table gives the date of the simulated netlist and the folder of the parasitics, which would
# set apart two equal runs. $(1) grade
define power_table
	@mkdir -p $(@D)
	sed -e 's/, written [0-9-]* [0-9:]*$$//' -e 's#$(CURDIR)/##' $(call grade_build,$(1))/power/power_table.txt > $@
	$(call check_view,$@)
endef

define power_breakdown
	@mkdir -p $(@D)
	cp $(call grade_build,$(1))/power/breakdown.txt $@
	$(call check_view,$@)
endef

# The rules of one grade's views. $(1) grade
define grade_view_rules
$(call grade_sdc_views,$(1)): $(HANDOFF)/$(call grade_name,$(1))_%.sdc: constraints/$(DESIGN_NAME)_%.sdc \
		$(HANDOFF)/$(DESIGN_NAME)_SS.spef flow/handoff_sdc.tcl
	$$(call handoff_sdc,$(1),$$*)

$(STAMPS)/handoff_power_$(1).sum: FORCE
	$$(call power_stamp,$(1))

$(filter %.rpt,$(call grade_power_views,$(1))): $(HANDOFF)/$(call grade_name,$(1))_power_%.rpt: \
		$(STAMPS)/handoff_power_$(1).sum scripts/power_instances.py
	$$(call power_report,$(1),$$*)

$(HANDOFF)/$(call grade_name,$(1))_power_table.txt: $(STAMPS)/handoff_power_$(1).sum
	$$(call power_table,$(1))

$(HANDOFF)/$(call grade_name,$(1))_power_breakdown.txt: $(STAMPS)/handoff_power_$(1).sum
	$$(call power_breakdown,$(1))
endef

$(foreach grade,$(SPEED_GRADES),$(eval $(call grade_view_rules,$(grade))))

# MANIFEST
# The function's revision is the ID register's, which a new layout of the same function leaves as it is.
LAYOUT_REVISION = 3.1

# Made on every call, because the state of the work tree can change while the views do not.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --design $(DESIGN_NAME) --revision $(LAYOUT_REVISION) --output $@ \
		--committed $(HANDOFF_TEXT) \
		--uncommitted $(filter-out $(HANDOFF_TEXT),$(HANDOFF_VIEWS)) \
		--inputs $(HANDOFF_SOURCES) $(RESULTS)/6_final.spef \
		$(foreach grade,$(SPEED_GRADES),$(foreach run,$(HANDOFF_POWER_RUNS),$(call grade_build,$(grade))/power/$(run).vcd))

# SPARE CELLS
# The spares are made after global placement, fixed after detailed placement and clocked again
# with the tree. Their list is a hand-off view.
$(STAMPS)/global-place.sum: flow/spare_cells.tcl flow/spare_clock.tcl
$(STAMPS)/place.sum: flow/fix_spares.tcl
$(STAMPS)/cts.sum: flow/spare_clock.tcl

SPARE_LIST = $(HANDOFF)/$(DESIGN_NAME)_spares.txt
HANDOFF_TEXT += $(SPARE_LIST)

handoff $(HANDOFF_MANIFEST): $(SPARE_LIST)

$(SPARE_LIST): $(STAMPS)/handoff.sum flow/handoff_spares.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	LAYOUT_DB=$(RESULTS)/6_final.odb SPARE_LIST=$@ \
		$(call run_layout_script,flow/handoff_spares.tcl,$(BUILD)/logs/handoff_spares.log)
	$(call check_view,$@)

# CHECKS
# The floorplan and scan targets on the placed design, and what the flow through global placement
# must never leave: unconstrained endpoints, constraints that match nothing, illegal SRAMs and
# unconnected supplies.
# This check and the targets below read the flow's results and never remake them. The stamps hold
# absolute paths, so in a copy of the project a prerequisite would start the layout again.
check-floorplan:
	$(call need_file,$(RESULTS)/1_synth.odb,FLOORPLAN CHECK)
	$(call need_file,$(RESULTS)/3_3_place_gp.odb,FLOORPLAN CHECK)
	LAYOUT_DB=$(RESULTS)/1_synth.odb AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/design_area.tcl,$(BUILD)/synth_area.log)
	LAYOUT_DB=$(RESULTS)/3_3_place_gp.odb SYNTH_AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	grep '^FLOORPLAN CHECK PASSED' $(BUILD)/check_floorplan.log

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
# Constraints and taps on the DEF of the placement that CI makes, at the layout grade.
EARLY_DB ?= $(RESULTS)/3_3_place_gp.odb

early: $(EARLY_DB)
	LAYOUT_DB=$< LAYOUT_DEF=$(BUILD)/$(DESIGN_NAME)_early.def \
		$(call run_layout_script,flow/write_def.tcl,$(BUILD)/write_def_early.log)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(DESIGN_NAME)_early.def --out $(BUILD)/signoff/early

# REPORTS
report-placed: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< $(call run_layout_script,scripts/report_placed.tcl,$(BUILD)/report_placed.txt)
	sed -n '/^SLACK/,/^ENDPOINTS/p' $(BUILD)/report_placed.txt

# Hold slack and hold buffers of the scan links at FF on the final layout, by where the two ends of
# each link hang on the clock tree. Every link is listed in build/scan_links.tsv.
report-scan:
	$(call need_file,$(FINAL_DB),SCAN REPORT)
	$(call need_file,$(RESULTS)/6_final.spef,SCAN REPORT)
	LAYOUT_DB=$(FINAL_DB) LAYOUT_SPEF=$(RESULTS)/6_final.spef CLOCK_CORNER=FF SCAN_REPORT=$(RESULTS)/scan_chains.txt \
		LINK_TABLE=$(BUILD)/scan_links.tsv \
		$(call run_layout_script,scripts/report_scan_links.tcl,$(BUILD)/report_scan_links.log)
	sed -n '/^class/,$$p' $(BUILD)/report_scan_links.log

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# SLVT share, clock gating and core clock insertion on the final layout, and its outline and
# utilization by the floorplan check.
targets: check-vt check-gating check-insertion check-outline

check-vt:
	$(call need_file,$(FINAL_DB),VT CHECK)
	@mkdir -p $(BUILD)
	LAYOUT_DB=$(FINAL_DB) $(call run_layout_script,scripts/check_vt_share.tcl,$(BUILD)/check_vt_share.log)
	tail -n 1 $(BUILD)/check_vt_share.log

check-gating:
	$(call need_file,$(FINAL_DB),GATING CHECK)
	@mkdir -p $(BUILD)
	LAYOUT_DB=$(FINAL_DB) $(call run_layout_script,scripts/check_clock_gating.tcl,$(BUILD)/check_clock_gating.log)
	tail -n 1 $(BUILD)/check_clock_gating.log

check-insertion:
	$(call need_file,$(FINAL_DB),INSERTION CHECK)
	@mkdir -p $(BUILD)
	LAYOUT_DB=$(FINAL_DB) CLOCK_CORNER=FF \
		$(call run_layout_script,scripts/check_insertion.tcl,$(BUILD)/clock_fast.log)
	LAYOUT_DB=$(FINAL_DB) CLOCK_CORNER=SS \
		$(call run_layout_script,scripts/check_insertion.tcl,$(BUILD)/check_insertion.log)
	tail -n 2 $(BUILD)/clock_fast.log $(BUILD)/check_insertion.log

check-outline:
	$(call need_file,$(RESULTS)/1_synth.odb,FLOORPLAN CHECK)
	$(call need_file,$(FINAL_DB),FLOORPLAN CHECK)
	@mkdir -p $(BUILD)
	LAYOUT_DB=$(RESULTS)/1_synth.odb AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/design_area.tcl,$(BUILD)/synth_area.log)
	LAYOUT_DB=$(FINAL_DB) SYNTH_AREA_FILE=$(BUILD)/synth_area.txt \
		$(call run_layout_script,scripts/check_floorplan.tcl,$(BUILD)/check_outline.log)
	grep -E '^(Die|Synthesized|FLOORPLAN)' $(BUILD)/check_outline.log

# LAYOUT CELLS
# The floorplan stage's repair reads the dont-use list through its hook.
$(STAMPS)/floorplan.sum: flow/dont_use.tcl flow/leakage_log.tcl

# The cells of the final netlist against the dont-use list, and the hold-fix cells by what they
# protect. Both read the netlist alone and never start a layout run.
CELLS_NETLIST ?= $(BUILD)/$(DESIGN_NAME)_final.v

.PHONY: check-cells report-hold
check-cells:
	@python3 -B scripts/check_cells.py $(CELLS_NETLIST) --dont-use $(foreach pattern,$(LAYOUT_DONT_USE),'$(pattern)')

report-hold:
	@mkdir -p $(BUILD)
	@python3 -B scripts/report_hold.py $(CELLS_NETLIST) --lef $(LAYOUT_LEF) --output $(BUILD)/hold_classes.txt

# SIGN-OFF
# Each grade has its configuration, signoff/punata_met.toml at the specification's grade and
# signoff/punata_met_1125.toml at 1.125 GHz, with its results in build/signoff/NAME.
# SIGNOFF_ARGUMENTS go to both runs. By default each run is compared with its rows of runs/signoff.csv,
# so that a rebuild that does not repeat the record fails. SIGNOFF_ARGUMENTS=--record makes the runs
# the ones of record and renews those rows.
SIGNOFF_ARGUMENTS ?=
SIGNOFF_CONFIG ?= signoff/$(CONFIGURATION).toml
CLOCK_CHECKS = view-timing-check trial-top trial-top-1.0
OWN_CHECKS = check-vt check-gating check-insertion check-outline scan-check four-state-check reset-window-check bench-slots \
	view-lef-check check-pins check-cells

# From a clean build to GDS at the layout grade, then the power checks of both grades side by side
# (each in its own folder, the cell models made first) and the hand-off views, so that sign-off
# compares the committed views with fresh ones. Then, grade by grade, the sign-off command and the
# checks that follow the clock, and last the checks that read the layout alone, once. All run to the
# end, any failing fails the target, and the last lines name what failed at each grade. A power
# check that fails on a ratio still leaves the reports that the hand-off needs.
# Each sign-off run is a target of its own, because make -n runs every line that calls make, and
# would otherwise start a real sign-off.
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory final SPEED_GRADE=$(LAYOUT_GRADE)
	$(MAKE) --no-print-directory $(CELL_MODELS)
	@failed=; \
	for grade in $(SPEED_GRADES); do \
		{ $(MAKE) --no-print-directory power-check SPEED_GRADE=$$grade > $(BUILD)/power-check-$$grade.log 2>&1; \
			echo $$? > $(BUILD)/power-check-$$grade.status; } & \
	done; \
	wait; \
	for grade in $(SPEED_GRADES); do \
		cat $(BUILD)/power-check-$$grade.log; \
		[ "$$(cat $(BUILD)/power-check-$$grade.status)" = 0 ] || failed="$$failed $$grade:power-check"; \
	done; \
	$(MAKE) --no-print-directory handoff || { rm -rf $(HANDOFF); failed="$$failed both:handoff"; }; \
	for grade in $(SPEED_GRADES); do \
		$(MAKE) --no-print-directory signoff-run SPEED_GRADE=$$grade || failed="$$failed $$grade:signoff-run"; \
		for check in $(CLOCK_CHECKS); do \
			$(MAKE) --no-print-directory $$check SPEED_GRADE=$$grade || failed="$$failed $$grade:$$check"; \
		done; \
	done; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed both:$$check"; \
	done; \
	echo "SIGN-OFF OF BOTH GRADES"; \
	for entry in $(foreach grade,$(SPEED_GRADES),$(grade):$(call grade_name,$(grade))) both:; do \
		grade=$${entry%%:*}; name=$${entry#*:}; \
		items=$$(for item in $$failed; do case $$item in ($$grade:*) printf ' %s' $${item#*:};; esac; done); \
		if [ -n "$$name" ]; then name="grade $$grade ($$name)"; else name="checks of the layout alone"; fi; \
		if [ -n "$$items" ]; then echo "$$name: failed$$items"; else echo "$$name: nothing failed"; fi; \
	done; \
	test -z "$$failed"

.PHONY: signoff-run release
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGUMENTS) --out $(BUILD)/signoff/$(CONFIGURATION)

# The release bars of each configuration on the build that make signoff left, with nothing open.
release:
	@failed=; \
	$(foreach grade,$(SPEED_GRADES),signoff run signoff/$(call grade_name,$(grade)).toml --release \
		--out $(BUILD)/signoff/$(call grade_name,$(grade))-release || failed="$$failed $(call grade_name,$(grade))";) \
	test -z "$$failed" || { echo "RELEASE FAIL:$$failed"; exit 1; }

# TEST FAULTS
# A layout script of tests/faults, which damages a database of the build in place. Sign-off runs it
# in its own copy of the project. Run in a working build, it spoils that build's layout.
FAULT_DB ?= $(FINAL_DB)

.PHONY: fault-layout
fault-layout:
	$(call need_file,$(FAULT_SCRIPT),FAULT)
	$(call need_file,$(FAULT_DB),FAULT)
	@mkdir -p $(BUILD)
	LAYOUT_DB=$(FAULT_DB) $(call run_layout_script,$(FAULT_SCRIPT),$(BUILD)/fault_layout.log)
	tail -n 1 $(BUILD)/fault_layout.log

# PICTURES
# Drawn from the final DEF into build/images and copied to doc/, where the documents show them. Like
# the views, they follow the checksum of the DEF, which is never made from here.
PICTURES := placement clock_tree layout

images: $(addprefix doc/,$(addsuffix .png,$(PICTURES)))

.PRECIOUS: $(BUILD)/images/%.png

doc/%.png: $(BUILD)/images/%.png
	cp $< $@

$(STAMPS)/images.sum: FORCE
	@test -s $(FINAL_DEF) || { echo "$(FINAL_DEF) is missing, run make final first"; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(FINAL_DEF) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(BUILD)/images/%.png: $(STAMPS)/images.sum flow/draw_block.py
	@mkdir -p $(@D)
	python3 flow/draw_block.py $* $(FINAL_DEF) $@ --lef $(LAYOUT_LEF) > $(@D)/$*.log 2>&1 \
		|| { cat $(@D)/$*.log; exit 1; }
	@cat $(@D)/$*.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/logs $(BUILD)/equivalence $(BUILD)/signoff/early \
		$(BUILD)/$(DESIGN_NAME)_final.def $(BUILD)/$(DESIGN_NAME)_final.v $(BUILD)/handoff \
		$(foreach grade,$(SPEED_GRADES),$(call grade_build,$(grade)))

FORCE:

# CONTINUOUS INTEGRATION
# Sign-off's function checks on the sources, with the lock and design checks of the specification's
# configuration too, the flow through global placement with its checks, the equivalence proof of that
# netlist against the RTL, and the early sign-off run on its layout. All but the second run take the
# layout grade's configuration.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	signoff run signoff/$(call grade_name,$(SPEC_GRADE)).toml --only lock,design --out $(BUILD)/signoff/ci-$(SPEC_GRADE)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early

# PIN TABLE
# Every signal pin's direction, layer, centre, size and edge from the LEF of release 1.0, which the
# chip's top is wired to. Placement fixes each pin from the committed table, so a build never makes
# it. make pin-table writes it again from that LEF, or from the one that PIN_TABLE_LEF names.
PIN_RELEASE_LEF = 1e122df:handoff/$(DESIGN_NAME).lef
PIN_TABLE_LEF ?= $(BUILD)/$(DESIGN_NAME)_1.0.lef
PIN_TABLE_ORIGIN = make pin-table$(if $(filter command line,$(origin PIN_TABLE_LEF)), PIN_TABLE_LEF=$(PIN_TABLE_LEF), from $(PIN_RELEASE_LEF))

.PHONY: pin-table check-pins check-placed-pins

# The table is an input of global placement.
$(STAMPS)/global-place.sum: $(PIN_TABLE)

$(BUILD)/$(DESIGN_NAME)_1.0.lef:
	@mkdir -p $(@D)
	git show $(PIN_RELEASE_LEF) > $@.new && mv $@.new $@

pin-table: $(PIN_TABLE_LEF)
	python3 scripts/pin_table.py $< $(PIN_TABLE) --origin "$(PIN_TABLE_ORIGIN)"

# Every pin of a LEF against the table, by default the hand-off LEF that make handoff wrote.
PIN_LEF ?= $(HANDOFF)/$(DESIGN_NAME).lef

check-pins:
	@mkdir -p $(CHECKS)
	$(call run_check,python3 scripts/check_pins.py $(PIN_LEF) $(PIN_TABLE),$(CHECKS)/check_pins.log,PIN CHECK)

# The same on a LEF of the global placement, which CI runs with the flow.
PLACED_PIN_LEF = $(BUILD)/$(DESIGN_NAME)_global_place.lef

ci-flow: check-placed-pins

check-placed-pins: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BUILD)/logs
	LAYOUT_DB=$< LAYOUT_LEF=$(PLACED_PIN_LEF) $(call run_layout_script,flow/handoff_lef.tcl,$(BUILD)/logs/global_place_lef.log)
	$(MAKE) --no-print-directory check-pins PIN_LEF=$(PLACED_PIN_LEF)

# TESTBENCH AND PROJECT CHECKS
include tb/bench.mk
include tools/checks.mk
