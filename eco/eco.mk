# ECO 2
# Release 2.1 changes the narrow reads and the ID on the routed 2.0 database, in metal alone. The
# 2.0 sources stay as they are, and the patches of this folder are applied to a copy of them.
ECO          := eco2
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
# The same script and settings as 2.0. Its netlist is the reference that the changed registers are
# found against, and sign-off's equivalence check compares the ECO's netlist with it.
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

# CHANGED POINTS
# 2.0's synthesized netlist against that of the patched RTL, register by register: the points that
# differ are the cone that the patch on the spares must change, and the cone's cells are counted in
# both netlists.
ECO_CONE_DIR = $(if $(realpath $(BUILD)),$(realpath $(BUILD))/$(ECO)/cone,$(error the build folder is missing))
ECO_CONE     = $(ECO_BUILD)/cone.txt

.PHONY: eco-cone
eco-cone: $(ECO_CONE)

$(STAMPS)/eco-cone.sum: $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_NETLIST) tools/changed_points.py scripts/eco_cone.py FORCE
	$(call checksum)

$(ECO_CONE): $(STAMPS)/eco-cone.sum
	$(call run_point_comparison,$(ECO_CONE_DIR),$(SYNTH_DIR)/$(DESIGN_NAME).v,$(ECO_NETLIST),$@.points)
	python3 -B scripts/eco_cone.py size $@.points $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_NETLIST) > $@.cells
	cat $@.points $@.cells > $@ && rm $@.points $@.cells
	cat $@

# ECO STAGES
# The stages write the flow's variant eco2 from the routed 2.0 database, which they only read.
ECO_START   = $(RESULTS)
ECO_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_ORFS    = $(ORFS) FLOW_VARIANT=$(ECO)
ECO_PATCH   = eco/spare_gates.txt

define run_eco_stage
	@mkdir -p $(BUILD)/logs
	@echo "ECO stage $(1), log in $(BUILD)/logs/$(ECO)_$(1).log"
	@$(2) > $(BUILD)/logs/$(ECO)_$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(ECO)_$(1).log; exit 1; }
endef

.PHONY: eco eco-spares eco-proof eco-route
eco: $(ECO_BUILD)/$(DESIGN_NAME)_final.def $(ECO_BUILD)/$(DESIGN_NAME)_final.v
eco-spares: $(ECO_RESULTS)/5_0_spares.odb
eco-proof: $(ECO_BUILD)/proof.txt
eco-route: $(ECO_RESULTS)/5_route.odb

# SPARE GATES
# The patch's gates take free spares near their ends. The report lists the spares, the pins that
# move and every net whose pins change, which are the nets that the route stage wires anew.
$(STAMPS)/eco-spares.sum: $(ECO_START)/6_final.odb $(ECO_PATCH) flow/eco_spares.tcl FORCE
	$(call checksum)

$(ECO_RESULTS)/5_0_spares.odb: $(STAMPS)/eco-spares.sum
	@mkdir -p $(@D) $(BUILD)/logs $(ECO_BUILD)
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_REPORT=$(ECO_BUILD)/spares.txt ECO_DB=$@ \
		$(call run_layout_script,flow/eco_spares.tcl,$(BUILD)/logs/$(ECO)_spares.log)
	grep '^ECO:' $(BUILD)/logs/$(ECO)_spares.log

# A patch that leaves a NAND2 input on the tie must stop the stage before any edit.
.PHONY: eco-spares-broken
eco-spares-broken:
	$(call need_file,$(ECO_START)/6_final.odb,ECO SPARES)
	$(call expect_failure,ECO_START_DB=$(ECO_START)/6_final.odb ECO_PATCH=tests/cases/eco_tie_controls.txt \
		ECO_REPORT=$(ECO_BUILD)/spares-broken/spares.txt ECO_DB=$(ECO_BUILD)/spares-broken/spares.odb \
		$(LAYOUT) -no_init -exit flow/eco_spares.tcl,$(ECO_BUILD)/spares-broken/stage.log,where 0 decides the output)

# PROOF BEFORE ROUTING
# The patched netlist against the patched RTL, in three parts. Register by register against 2.0's
# netlist, it must differ at the cone's points alone, where 2.0's sign-off proved 2.0's netlist equal
# to its synthesis. With scan_en at 1, where every flop takes its scan input, it must differ at the
# cone's ports alone, so that no scan connection has moved. The cones behind the points must then
# equal, alone, the cones of the patched RTL's synthesis. Routing starts only once all have passed.
ECO_PROOF_DIR = $(if $(realpath $(BUILD)),$(realpath $(BUILD))/$(ECO)/proof,$(error the build folder is missing))

$(STAMPS)/eco-proof.sum: $(ECO_RESULTS)/5_0_spares.odb $(ECO_CONE) tools/equivalence_netlist.tcl scripts/eco_cone.py FORCE
	$(call checksum)

$(ECO_BUILD)/proof.txt: $(STAMPS)/eco-proof.sum
	rm -f $@
	@mkdir -p $(ECO_BUILD)/netlists
	LAYOUT_DB=$(ECO_START)/6_final.odb NETLIST=$(ECO_BUILD)/netlists/start.v \
		$(call run_layout_script,tools/equivalence_netlist.tcl,$(BUILD)/logs/$(ECO)_start_netlist.log)
	LAYOUT_DB=$(ECO_RESULTS)/5_0_spares.odb NETLIST=$(ECO_BUILD)/netlists/patched.v \
		$(call run_layout_script,tools/equivalence_netlist.tcl,$(BUILD)/logs/$(ECO)_patched_netlist.log)
	$(call run_point_comparison,$(ECO_PROOF_DIR)/points,$(ECO_BUILD)/netlists/start.v,$(ECO_BUILD)/netlists/patched.v,$(ECO_BUILD)/proof_points.txt)
	grep -v '^#' $(ECO_CONE) | sed -n '/^cone of/q;p' > $(ECO_BUILD)/netlists/cone_points.txt
	grep -v '^#' $(ECO_BUILD)/proof_points.txt > $(ECO_BUILD)/netlists/points.txt
	cmp -s $(ECO_BUILD)/netlists/cone_points.txt $(ECO_BUILD)/netlists/points.txt \
		|| { echo "ECO PROOF FAIL: the patched netlist differs from 2.0's elsewhere than at the cone's points"; exit 1; }
	$(call run_point_comparison,$(ECO_PROOF_DIR)/shift,$(ECO_BUILD)/netlists/start.v,$(ECO_BUILD)/netlists/patched.v,$(ECO_BUILD)/proof_shift.txt,shift)
	grep -v ' next state$$' $(ECO_BUILD)/netlists/cone_points.txt > $(ECO_BUILD)/netlists/cone_ports.txt
	grep -v '^#' $(ECO_BUILD)/proof_shift.txt | cmp -s - $(ECO_BUILD)/netlists/cone_ports.txt \
		|| { echo "ECO PROOF FAIL: with scan_en at 1 the patched netlist differs from 2.0's elsewhere than at the cone's ports"; \
			cat $(ECO_BUILD)/proof_shift.txt; exit 1; }
	python3 -B scripts/eco_cone.py extract $(ECO_BUILD)/netlists/points.txt $(ECO_NETLIST) $(ECO_BUILD)/netlists/cones_rtl.v
	python3 -B scripts/eco_cone.py extract $(ECO_BUILD)/netlists/points.txt $(ECO_BUILD)/netlists/patched.v \
		$(ECO_BUILD)/netlists/cones_patched.v
	$(call run_cone_equivalence,$(ECO_PROOF_DIR)/cones,$(ECO_BUILD)/netlists/cones_rtl.v,$(ECO_BUILD)/netlists/cones_patched.v,$@.cones)
	{ cat $(ECO_BUILD)/proof_points.txt; echo "with scan_en at 1:"; cat $(ECO_BUILD)/proof_shift.txt; \
		echo "cones: $$(cat $@.cones)"; } > $@ && rm $@.cones
	cat $@

# ROUTE
# Every other net becomes special wiring in a scratch copy, so that the router wires the patch's nets
# alone and moves nothing else. They take the lowest top layer that routes them without a violation,
# and their wires are then drawn into the patched database.
ECO_ROUTE_LAYERS = M3 M4 M5
ECO_ROUTE_DIR = $(ECO_BUILD)/route

$(STAMPS)/eco-route.sum: $(ECO_RESULTS)/5_0_spares.odb $(ECO_BUILD)/proof.txt flow/eco_route.tcl flow/eco_wires.tcl \
		scripts/eco_def.py flow/write_def.tcl FORCE
	$(call checksum,ECO_ROUTE_LAYERS MIN_ROUTING_LAYER)

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco-route.sum
	rm -rf $(ECO_ROUTE_DIR) && mkdir -p $(ECO_ROUTE_DIR)
	sed -n 's/^net //p' $(ECO_BUILD)/spares.txt > $(ECO_ROUTE_DIR)/nets.txt
	LAYOUT_DB=$(ECO_RESULTS)/5_0_spares.odb LAYOUT_DEF=$(ECO_ROUTE_DIR)/patched.def \
		$(call run_layout_script,flow/write_def.tcl,$(ECO_ROUTE_DIR)/write_def.log)
	python3 -B scripts/eco_def.py hold $(ECO_ROUTE_DIR)/patched.def $(ECO_ROUTE_DIR)/scratch.def \
		--nets $(ECO_ROUTE_DIR)/nets.txt --lef $(filter %tech_1x_201209.lef,$(LAYOUT_LEF))
	for layer in $(ECO_ROUTE_LAYERS); do \
		ECO_LEFS="$(LAYOUT_LEF)" ECO_SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def ECO_TOP_LAYER=$$layer ECO_THREADS=$(THREADS) \
		ECO_ROUTE_DRC=$(ECO_ROUTE_DIR)/drc_$$layer.rpt ECO_ROUTED_DEF=$(ECO_ROUTE_DIR)/routed_$$layer.def \
		$(LAYOUT) -no_init -exit flow/eco_route.tcl > $(ECO_ROUTE_DIR)/route_$$layer.log 2>&1 || exit 1; \
		if test -s $(ECO_ROUTE_DIR)/routed_$$layer.def && ! test -s $(ECO_ROUTE_DIR)/drc_$$layer.rpt; then \
			echo "ECO: routed with top layer $$layer"; \
			cp $(ECO_ROUTE_DIR)/routed_$$layer.def $(ECO_ROUTE_DIR)/routed.def; break; fi; \
		echo "ECO: violations left with top layer $$layer"; \
	done
	test -s $(ECO_ROUTE_DIR)/routed.def || { echo "ECO: no top layer of $(ECO_ROUTE_LAYERS) routes the patch"; exit 1; }
	python3 -B scripts/eco_def.py extract $(ECO_ROUTE_DIR)/routed.def $(ECO_ROUTE_DIR)/routed_nets.def \
		--nets $(ECO_ROUTE_DIR)/nets.txt
	ECO_PATCHED_DB=$(ECO_RESULTS)/5_0_spares.odb ECO_ROUTED_NETS=$(ECO_ROUTE_DIR)/routed_nets.def \
		ECO_REPORT=$(ECO_BUILD)/wires.txt ECO_DB=$@ \
		$(call run_layout_script,flow/eco_wires.tcl,$(BUILD)/logs/$(ECO)_wires.log)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cat $(ECO_BUILD)/wires.txt

# FINAL DATABASE, GDS, DEF AND NETLIST
# The final steps of 2.0 without leakage recovery, which would resize cells. The scan chains are
# those of 2.0, and the outline check reads 2.0's synthesis database, from which the outline was fixed.
$(STAMPS)/eco-final.sum: $(ECO_RESULTS)/5_route.odb FORCE
	$(call checksum)

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco-final.sum
	$(call run_eco_stage,final,$(ECO_ORFS) PRE_FINAL_REPORT_TCL= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call run_eco_stage,gds,$(ECO_ORFS) do-gds)
	cp $(ECO_START)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(ECO_START)/1_synth.odb $(ECO_RESULTS)/1_synth.odb

$(ECO_BUILD)/$(DESIGN_NAME)_final.def: $(ECO_RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call run_layout_script,flow/write_def.tcl,$(ECO_BUILD)/write_def_final.log)

$(ECO_BUILD)/$(DESIGN_NAME)_final.v: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.v $@

# NEIGHBOURS OF THE NEW WIRES
# Nets with a wire beside a wire that the ECO drew, and the worst setup slack at SS of the paths
# through each, on 2.0's layout and on the ECO's. It reports and judges nothing.
ECO_NEIGHBOURS = $(ECO_BUILD)/neighbours.txt

.PHONY: eco-neighbours
eco-neighbours:
	$(call need_file,$(ECO_RESULTS)/6_final.odb,ECO NEIGHBOURS)
	python3 -B scripts/eco_def.py neighbours $(ECO_BUILD)/$(DESIGN_NAME)_final.def --nets $(ECO_ROUTE_DIR)/nets.txt > $(ECO_NEIGHBOURS)
	LAYOUT_DB=$(ECO_START)/6_final.odb LAYOUT_SPEF=$(ECO_START)/6_final.spef NEIGHBOUR_NETS=$(ECO_NEIGHBOURS) \
		NEIGHBOUR_TIMING=$(ECO_BUILD)/neighbours_before.txt \
		$(call run_layout_script,scripts/eco_neighbour_timing.tcl,$(BUILD)/logs/$(ECO)_neighbours_before.log)
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef NEIGHBOUR_NETS=$(ECO_NEIGHBOURS) \
		NEIGHBOUR_TIMING=$(ECO_BUILD)/neighbours_after.txt \
		$(call run_layout_script,scripts/eco_neighbour_timing.tcl,$(BUILD)/logs/$(ECO)_neighbours_after.log)
	python3 -B scripts/eco_neighbours.py $(ECO_NEIGHBOURS) $(ECO_BUILD)/neighbours_before.txt $(ECO_BUILD)/neighbours_after.txt \
		> $(ECO_BUILD)/neighbour_timing.txt
	cat $(ECO_BUILD)/neighbour_timing.txt

# BOUND CHECKS ON BROKEN COPIES
# The patched bench with its bound checks, on copies of the patched RTL that break them. The two
# cases of the link slots' live flags are the mutants that sign-off's bench cannot see at the ports.
.PHONY: eco-bench-broken
eco-bench-broken: eco-sources
	$(MAKE) --no-print-directory -f tb/bench.mk bench-broken BENCH_RTL_DIR=$(ECO_SOURCES)/rtl \
		BENCH_TB_DIR=$(ECO_SOURCES)/tb BENCH_BUILD=$(ECO_BUILD)/bench

# PICTURE OF THE CHANGES
# Both targets read the results of make eco and the 2.0 GDS and never make them, so that they also
# run on copies of those results. The picture is copied to doc/ for the documents.
ECO_PYTHON    ?= $(or $(PYTHON_EXE),python3)
ECO_FINAL_DEF  = $(ECO_BUILD)/$(DESIGN_NAME)_final.def
ECO_PICTURE    = $(ECO_BUILD)/images/changes.png
ECO_GDS_BEFORE = $(patsubst $(CURDIR)/%,%,$(ECO_START))/6_final.gds
ECO_GDS_AFTER  = $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))/6_final.gds
ECO_LAYER_MAP  = $(firstword $(wildcard $(PLATFORM_DIR)/KLayout/*.lyp))
ECO_MASKS     ?= $(ECO_BUILD)/masks.txt

.PHONY: eco-picture eco-masks eco-masks-broken

eco-picture:
	$(call need_file,$(ECO_FINAL_DEF),ECO PICTURE)
	$(call need_file,$(ECO_BUILD)/spares.txt,ECO PICTURE)
	@mkdir -p $(dir $(ECO_PICTURE))
	$(ECO_PYTHON) flow/draw_block.py changes $(ECO_FINAL_DEF) $(ECO_PICTURE) --lef $(LAYOUT_LEF) \
		--spares $(ECO_BUILD)/spares.txt > $(ECO_PICTURE:.png=.log) 2>&1 || { cat $(ECO_PICTURE:.png=.log); exit 1; }
	@cat $(ECO_PICTURE:.png=.log)
	cp $(ECO_PICTURE) doc/$(ECO)_changes.png

# Every layer of the two GDS files, shape by shape. A metal ECO should change the metal and via
# layers of its new wires alone, and no base layer.
eco-masks:
	$(call need_file,$(ECO_GDS_BEFORE),MASK COMPARISON)
	$(call need_file,$(ECO_GDS_AFTER),MASK COMPARISON)
	@mkdir -p $(dir $(ECO_MASKS))
	$(ECO_PYTHON) scripts/gds_layers.py $(ECO_GDS_BEFORE) $(ECO_GDS_AFTER) --jobs $(THREADS) \
		$(addprefix --layer-map ,$(ECO_LAYER_MAP)) > $(ECO_MASKS) 2>&1 || { tail -5 $(ECO_MASKS); exit 1; }
	@cat $(ECO_MASKS)

# The same against a copy of the 2.1 GDS cut off at half its length, which must fail.
ECO_MASKS_BROKEN = $(ECO_BUILD)/masks-broken

eco-masks-broken:
	$(call need_file,$(ECO_GDS_AFTER),MASK COMPARISON)
	@mkdir -p $(ECO_MASKS_BROKEN)
	head -c $$(( $$(stat -c %s $(ECO_GDS_AFTER)) / 2 )) $(ECO_GDS_AFTER) > $(ECO_MASKS_BROKEN)/truncated.gds
	$(call expect_failure,$(MAKE) --no-print-directory eco-masks ECO_GDS_AFTER=$(ECO_MASKS_BROKEN)/truncated.gds \
		ECO_MASKS=$(ECO_MASKS_BROKEN)/masks.txt,$(ECO_MASKS_BROKEN)/make.log,MASK COMPARISON FAIL: cannot read)
