# ECO 1
# Release 1.1 changes the counter clear and the ID on the routed 1.0 database. The 1.0 sources stay
# as they are, and the patches of this folder are applied to a copy of them.
ECO          := eco1
ECO_BUILD    := $(BUILD)/$(ECO)
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL       = $(ECO_SOURCES)/rtl/punata_met_pkg.sv \
	$(filter-out %/punata_met_pkg.sv,$(addprefix $(ECO_SOURCES)/,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-sources

# The copy is made again on every call, and what reads it follows its content.
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as 1.0. Its netlist is the reference of the cones that the ECO takes
# into the 1.0 database, and of sign-off's equivalence check.
ECO_SYNTH_DIR  = $(CURDIR)/$(ECO_BUILD)/synth
ECO_NETLIST    = $(ECO_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco-synth.sum: $(RTL_FILES) eco/rtl.patch constraints/punata_met_func.sdc tools/synth.tcl flow/config.mk FORCE
	$(call checksum,SYNTH_EFFORT SYNTH_VTS SYNTH_DONT_USE)

$(ECO_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): RTL_FILES = $(ECO_RTL)
$(ECO_NETLIST): $(STAMPS)/eco-synth.sum
	$(MAKE) --no-print-directory eco-sources
	rm -rf $(SYNTH_DIR)
	$(run_synthesis)

# CONES
# The registers and ports whose next state or value the patch changes: the seven counters and the
# two low bits of hrdata, where the ID differs. Sign-off's equivalence check of the ECO netlist
# against the patched RTL fails if this list misses one.
ECO_REGISTERS = u_control.u_event_counters.g_counter\[?\].value\[*
ECO_PORTS     = hrdata[0] hrdata[1]
ECO_CONES     = $(ECO_BUILD)/cones.tcl

$(STAMPS)/eco-cones.sum: $(ECO_NETLIST) $(BUILD)/$(DESIGN_NAME)_final.def flow/eco_cones.tcl FORCE
	$(call checksum,ECO_REGISTERS ECO_PORTS)

$(ECO_CONES): $(STAMPS)/eco-cones.sum
	ECO_NETLIST=$(ECO_NETLIST) ECO_START_DEF=$(BUILD)/$(DESIGN_NAME)_final.def ECO_CONES=$@ \
		ECO_REGISTERS='$(ECO_REGISTERS)' ECO_PORTS='$(ECO_PORTS)' \
		$(call run_layout_script,flow/eco_cones.tcl,$(ECO_BUILD)/cones.log)
	tail -n 1 $(ECO_BUILD)/cones.log

# ECO STAGES
# The cones go into a copy of the routed 1.0 database, which the layout flow then routes and
# finishes as its variant eco1 with the same settings as 1.0. The 1.0 results are never written.
ECO_START   = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_PREFIX  = $(ECO)
ECO_LEAF_BUFFER = BUFx2_ASAP7_75t_L
ECO_ORFS    = $(ORFS) FLOW_VARIANT=$(ECO)

define run_eco_stage
	@mkdir -p $(BUILD)/logs
	@echo "ECO stage $(1), log in $(BUILD)/logs/$(ECO)_$(1).log"
	@$(2) > $(BUILD)/logs/$(ECO)_$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(ECO)_$(1).log; exit 1; }
endef

.PHONY: eco eco-cells eco-route
eco: $(ECO_BUILD)/$(DESIGN_NAME)_final.def $(ECO_BUILD)/$(DESIGN_NAME)_final.v
eco-cells: $(ECO_RESULTS)/5_1_grt.odb
eco-route: $(ECO_RESULTS)/5_route.odb

$(STAMPS)/eco-cells.sum: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_CONES) flow/eco_cells.tcl FORCE
	$(call checksum,ECO_PREFIX ECO_LEAF_BUFFER CORNERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN)

$(ECO_RESULTS)/5_1_grt.odb: $(STAMPS)/eco-cells.sum
	mkdir -p $(ECO_RESULTS)
	$(call run_eco_stage,cells,ECO_START_DB=$(ECO_START)/6_final.odb ECO_START_SDC=$(ECO_START)/6_final.sdc \
		ECO_CONES=$(CURDIR)/$(ECO_CONES) ECO_PREFIX=$(ECO_PREFIX) ECO_LEAF_BUFFER=$(ECO_LEAF_BUFFER) ECO_DB=$@ \
		ECO_REPORT=$(CURDIR)/$(ECO_BUILD)/eco_cells.txt \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_cells.tcl RUN_LOG_NAME_STEM=5_0_eco_cells)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	head -n 5 $(ECO_BUILD)/eco_cells.txt

$(STAMPS)/eco-route.sum: $(ECO_RESULTS)/5_1_grt.odb FORCE
	$(call checksum,MAX_ROUTING_LAYER)

$(ECO_RESULTS)/5_2_route.odb: $(STAMPS)/eco-route.sum
	$(call run_eco_stage,route,$(ECO_ORFS) do-5_2_route)

# Fillers that no new cell displaces come back under their 1.0 names.
$(STAMPS)/eco-fill.sum: $(ECO_RESULTS)/5_2_route.odb flow/eco_fill.tcl FORCE
	$(call checksum,ECO_PREFIX)

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco-fill.sum
	$(call run_eco_stage,fill,ECO_ROUTED_DB=$(ECO_RESULTS)/5_2_route.odb ECO_DB=$@ ECO_PREFIX=$(ECO_PREFIX) \
		ECO_REPORT=$(CURDIR)/$(ECO_BUILD)/eco_cells.txt ECO_FILL_REPORT=$(CURDIR)/$(ECO_BUILD)/eco_fill.txt \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_eco_fill)
	cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc

# The final steps of 1.0, with leakage recovery held to the ECO's cells. The scan chains are those
# of 1.0, since the ECO changes no register, and the outline check reads the synthesized area of 1.0,
# from which the outline was fixed.
$(STAMPS)/eco-final.sum: $(ECO_RESULTS)/5_route.odb flow/eco_final.tcl flow/leakage_recovery.tcl FORCE
	$(call checksum,ECO_PREFIX)

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco-final.sum
	$(call run_eco_stage,final,ECO_PREFIX=$(ECO_PREFIX) $(ECO_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/eco_final.tcl \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call run_eco_stage,gds,$(ECO_ORFS) do-gds)
	cp $(ECO_START)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(ECO_START)/1_synth.odb $(ECO_RESULTS)/1_synth.odb

$(ECO_BUILD)/$(DESIGN_NAME)_final.def: $(ECO_RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout_script,flow/write_def.tcl,$(ECO_BUILD)/write_def_final.log)

$(ECO_BUILD)/$(DESIGN_NAME)_final.v: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.v $@

# FROZEN CHECK
# The cells that the sweep removed become the exceptions of the frozen check, in a file that the
# ECO's configuration includes. Run after a change to the ECO and commit the file.
ECO_FROZEN = signoff/punata_met_$(ECO).removed.toml

.PHONY: eco-frozen
eco-frozen:
	$(call need_file,$(ECO_BUILD)/eco_cells.txt,ECO FROZEN)
	python3 scripts/eco_removed.py $(ECO_BUILD)/eco_cells.txt \
		--reason "gates of the 1.0 cones that drive nothing once the new cones are in" > $(ECO_FROZEN)

# BOUND CHECKS ON BROKEN COPIES
# The bench with its bound checks on copies of the patched RTL that break them, the check of the link
# slots' live flags of the patched bench included.
.PHONY: eco-bench-broken
eco-bench-broken: eco-sources
	$(MAKE) --no-print-directory -f tb/bench.mk bench-broken BENCH_RTL_DIR=$(ECO_SOURCES)/rtl \
		BENCH_TB_DIR=$(ECO_SOURCES)/tb BENCH_BUILD=$(ECO_BUILD)/bench \
		BROKEN_CASES="control-gate park-count slot-live winner-inverted winner-lost"
