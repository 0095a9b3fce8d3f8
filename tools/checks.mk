# PROJECT CHECKS
# Scan shift, four-state reset, the reset window, power ratios and the bench at fewer own slots, and two
# timing reports.
# Each check prints one PASS or FAIL line and fails on anything but a pass, a missing input or tool
# included, and a report fails on any input that it can't read. Flow results are never prerequisites
# here, so that a check does not start a layout run. The checks and reports that follow the core
# clock run at SPEED_GRADE and write under its folder.

CHECKS         = $(BUILD)/checks
GRADE_CHECKS   = $(GRADE_BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_NETLIST ?= $(BUILD)/$(DESIGN_NAME)_final.v

.PHONY: checks scan-check four-state-check power-check bench-slots placed-netlist \
	scan-check-broken scan-check-unchained scan-reset-broken four-state-check-broken power-check-broken \
	reset-window-check reset-window-check-broken \
	view-checks view-timing-check view-lef-check trial-top \
	view-timing-check-broken view-lef-check-broken trial-top-broken exception-report worst-paths

checks: scan-check four-state-check reset-window-check power-check bench-slots

# A flow result that a check reads.
define need_file
	@test -f $(1) || { echo "$(2) FAIL: $(1) is missing"; exit 1; }
endef

# CELL MODELS
# The kit ships Verilog for RVT cells only. A run-time copy under the build folder gives the LVT and
# SLVT names the same models.
KIT_MODELS  = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS = $(CHECKS)/cells.v

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(KIT_MODELS)

# SIMULATION
# Poppy runs four-state from unknown registers, with the cells' specify blocks off. A run passes when
# it exits 0 and prints its pass line. $(1) arguments, $(2) log, $(3) name of the check.
SIM_MODELS = -v $(CELL_MODELS) tests/models/fakeram7_128x64.sv
POPPY = timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

define simulate
	@mkdir -p $(dir $(2))
	@$(POPPY) $(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2); then grep '^$(3) PASS' $(2); \
	else grep -E '^(ERROR|FATAL|poppy: error)' -A1 $(2) | head -24; \
	echo "$(3) FAIL: exit $$status, log $(2)"; exit 1; fi
endef

# A check run on a broken input passes only when the check itself reports the fault.
# $(1) command, $(2) log, $(3) line that the failing check prints
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then echo "BROKEN INPUT FAIL: the check passed, log $(2)"; exit 1; fi
	@grep -q '$(3)' $(2) || { tail -5 $(2); echo "BROKEN INPUT FAIL: no '$(3)' in $(2)"; exit 1; }
	@grep -m1 '$(3)' $(2)
	@echo "BROKEN INPUT PASS: the check failed as it should, log $(2)"
endef

# PLACED NETLIST
# The netlist of the detailed placement, with the scan outputs, for a check before routing:
# make placed-netlist, then CHECK_NETLIST=$(BUILD)/checks/punata_met_placed.v on the check.
placed-netlist:
	$(call need_file,$(RESULTS)/3_place.odb,PLACED NETLIST)
	@mkdir -p $(CHECKS)
	LAYOUT_DB=$(RESULTS)/3_place.odb NETLIST=$(CHECKS)/$(DESIGN_NAME)_placed.v \
		$(call run_layout_script,scripts/write_netlist.tcl,$(CHECKS)/write_netlist.log)

# SCAN SHIFT
# Every chain of the stitched netlist, in the order and length that the stitching reported.
# The check fails when the netlist is older than the report.
SCAN_REPORT ?= $(RESULTS)/scan_chains.txt

scan_arguments = -nospecify +incdir+$(2) --top scan_shift_tb tests/scan_shift_tb.sv $(1) $(SIM_MODELS)

define scan_chains
	$(call need_file,$(1),SCAN CHECK)
	$(call need_file,$(SCAN_REPORT),SCAN CHECK)
	@mkdir -p $(2)
	@python3 scripts/scan_chains.py $(SCAN_REPORT) $(2)/scan_chains.svh --chains $(SCAN_CHAINS) --netlist $(1) \
		|| { echo "SCAN CHECK FAIL: no chain list"; exit 1; }
endef

scan-check: $(CELL_MODELS)
	$(call scan_chains,$(CHECK_NETLIST),$(CHECKS)/scan)
	@echo "Scan shift of $(CHECK_NETLIST), log in $(CHECKS)/scan/scan.log"
	$(call simulate,$(call scan_arguments,$(CHECK_NETLIST),$(CHECKS)/scan),$(CHECKS)/scan/scan.log,SCAN CHECK)

# The same check on a copy of the netlist in which one flop of chain 3 is bypassed.
scan-check-broken: $(CELL_MODELS)
	$(call need_file,$(CHECK_NETLIST),SCAN CHECK)
	@mkdir -p $(CHECKS)/scan-broken
	python3 -B scripts/break_scan_chain.py $(CHECK_NETLIST) $(SCAN_REPORT) $(CHECKS)/scan-broken/netlist.v --chain 3
	$(call scan_chains,$(CHECKS)/scan-broken/netlist.v,$(CHECKS)/scan-broken)
	$(call expect_failure,$(POPPY) $(call scan_arguments,$(CHECKS)/scan-broken/netlist.v,$(CHECKS)/scan-broken),$(CHECKS)/scan-broken/scan.log,SCAN CHECK FAIL: [0-9]* mismatches)

# The chain list against a copy of the stitching report that leaves out one flop of chain 0, with the
# report's date kept so that the netlist still counts as the newer.
SCAN_UNCHAINED = $(CHECKS)/scan-unchained

scan-check-unchained:
	$(call need_file,$(CHECK_NETLIST),SCAN CHECK)
	$(call need_file,$(SCAN_REPORT),SCAN CHECK)
	@mkdir -p $(SCAN_UNCHAINED)
	awk '!dropped && NR > 1 && $$1 == 0 && NF == 2 { dropped = 1; next } 1' $(SCAN_REPORT) > $(SCAN_UNCHAINED)/scan_chains.txt
	touch -r $(SCAN_REPORT) $(SCAN_UNCHAINED)/scan_chains.txt
	$(call expect_failure,python3 scripts/scan_chains.py $(SCAN_UNCHAINED)/scan_chains.txt $(SCAN_UNCHAINED)/scan_chains.svh \
		--chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST),$(SCAN_UNCHAINED)/scan_chains.log,flops on no chain$(comma) such as)

# The reset capture with rst_n lowered in the capture cycle, against the tester protocol, and on a
# copy of the bench that leaves test_mode low for the capture.
SCAN_RESET_BROKEN = $(CHECKS)/scan-reset-broken

scan-reset-broken: $(CELL_MODELS)
	$(call scan_chains,$(CHECK_NETLIST),$(SCAN_RESET_BROKEN))
	$(call expect_failure,$(POPPY) $(call scan_arguments,$(CHECK_NETLIST),$(SCAN_RESET_BROKEN)) +reset_at_capture,\
		$(SCAN_RESET_BROKEN)/protocol.log,rst_n changed within a clk cycle of a capture edge)
	sed '/task automatic reset_capture/,/endtask/s/scan_en = 1.b0;/scan_en = 0; test_mode = 0;/' tests/scan_shift_tb.sv \
		> $(SCAN_RESET_BROKEN)/scan_shift_tb.sv
	! cmp -s tests/scan_shift_tb.sv $(SCAN_RESET_BROKEN)/scan_shift_tb.sv
	$(call expect_failure,$(POPPY) $(subst tests/scan_shift_tb.sv,$(SCAN_RESET_BROKEN)/scan_shift_tb.sv,$(call scan_arguments,$(CHECK_NETLIST),$(SCAN_RESET_BROKEN))),\
		$(SCAN_RESET_BROKEN)/bypass.log,after the reset capture met_valid)

# FOUR-STATE RESET
# From unknown registers through both resets, on the RTL and on the synthesized netlist.
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
FOUR_STATE_RTL     ?= $(RTL_FILES)

four-state-check: $(CELL_MODELS)
	$(call need_file,$(FOUR_STATE_NETLIST),FOUR-STATE CHECK)
	@echo "Four-state reset of the RTL, log in $(CHECKS)/four-state/rtl.log"
	$(call simulate,--top four_state_tb tests/four_state_tb.sv $(FOUR_STATE_RTL) $(SIM_MODELS),$(CHECKS)/four-state/rtl.log,FOUR-STATE CHECK)
	@echo "Four-state reset of $(FOUR_STATE_NETLIST), log in $(CHECKS)/four-state/netlist.log"
	$(call simulate,-nospecify --top four_state_tb tests/four_state_tb.sv $(FOUR_STATE_NETLIST) $(SIM_MODELS),$(CHECKS)/four-state/netlist.log,FOUR-STATE CHECK)

# The RTL check on a copy in which the MET valid register keeps its value through reset.
BROKEN_RTL = $(CHECKS)/four-state-broken/rtl

four-state-check-broken: $(CELL_MODELS)
	rm -rf $(BROKEN_RTL) && mkdir -p $(BROKEN_RTL)
	cp $(RTL_FILES) $(BROKEN_RTL)/
	sed -i 's/met_valid <= 1.b0;/met_valid <= met_valid;/' $(BROKEN_RTL)/met_close.sv
	! cmp -s rtl/met_close.sv $(BROKEN_RTL)/met_close.sv
	$(call expect_failure,$(POPPY) --top four_state_tb tests/four_state_tb.sv $(addprefix $(BROKEN_RTL)/,$(notdir $(RTL_FILES))) \
		$(SIM_MODELS),$(CHECKS)/four-state-broken/rtl.log,FOUR-STATE CHECK FAIL)

# RESET WINDOW
# The hclk edges at which STATUS[1] reads 1 and a counter read gets an immediate ERROR around core
# resets of 2, 3 and 40 cycles, over the phase of clk against hclk, at the clk period of each grade.
RESET_WINDOW         = $(CHECKS)/reset-window
RESET_WINDOW_PERIODS = $(foreach grade,$(SPEED_GRADES),$(word 1,$(call grade_period,$(grade))))

reset_window_arguments = --top reset_window_tb tests/reset_window_tb.sv $(1) $(SIM_MODELS) +period_ps=$(2)

reset-window-check: $(CELL_MODELS)
	$(foreach period,$(RESET_WINDOW_PERIODS),@echo "Reset window at $(period) ps, log in $(RESET_WINDOW)/$(period).log"$(newline)$(call \
		simulate,$(call reset_window_arguments,$(RTL_FILES),$(period)),$(RESET_WINDOW)/$(period).log,RESET WINDOW CHECK)$(newline))

# The same on a copy in which the reset level that crosses to hclk is not held past the reset.
RESET_WINDOW_BROKEN = $(CHECKS)/reset-window-broken

reset-window-check-broken: $(CELL_MODELS)
	rm -rf $(RESET_WINDOW_BROKEN)/rtl && mkdir -p $(RESET_WINDOW_BROKEN)/rtl
	cp $(RTL_FILES) $(RESET_WINDOW_BROKEN)/rtl/
	sed -i 's/localparam int RESET_HOLD = 4;/localparam int RESET_HOLD = 0;/' $(RESET_WINDOW_BROKEN)/rtl/control.sv
	! cmp -s rtl/control.sv $(RESET_WINDOW_BROKEN)/rtl/control.sv
	$(foreach period,$(RESET_WINDOW_PERIODS),$(call expect_failure,$(POPPY) $(call reset_window_arguments,$(addprefix \
		$(RESET_WINDOW_BROKEN)/rtl/,$(notdir $(RTL_FILES))),$(period)),$(RESET_WINDOW_BROKEN)/$(period).log,RESET WINDOW CHECK FAIL: [0-9]* violations)$(newline))

# POWER RATIOS
# The bench's sustained, quarter and idle runs on the netlist, traced over the window that each run
# prints, and analysed with the SDC, the parasitics and the Liberty of one corner. The bench and the
# analysis both take the grade's clock.
POWER_DIR           = $(GRADE_BUILD)/power
POWER_NETLIST      ?= $(CHECK_NETLIST)
POWER_SPEF         ?= $(RESULTS)/6_final.spef
POWER_CORNER       ?= SS
POWER_PERIOD_NS    ?= $(CLOCK_PERIOD_NS)
# The specification's ratios at 1.0625 GHz. At 1.125 GHz the grade's aims, with bounds on the full-load
# power and on the standard cells' leakage at idle, which is the budget that the faster cells spend.
POWER_LIMITS_1062   = --quarter-limit 45 --idle-limit 15
POWER_LIMITS_1125   = --quarter-limit 44.0 --idle-limit 14.5 --full-limit 15.0 --idle-leakage-limit 0.425
POWER_LIMITS        = $(POWER_LIMITS_$(SPEED_GRADE))
POWER_LIBERTY       = $(foreach vt,$(LAYOUT_VTS),$(filter-out %FAKE.lib,\
	$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(POWER_CORNER)_nldm_*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
POWER_BENCH         = $(addprefix tb/,punata_met_model.sv punata_met_stimulus.sv tb_punata_met.sv)

# One bench run on the netlist, traced by the simulator. It must pass before its activity counts, and
# only the window that it prints is kept.
define power_run
	@echo "Bench run $(1) on the netlist, log in $(POWER_DIR)/$(1).log"
	@$(POPPY) -nospecify --top tb_punata_met $(POWER_BENCH) $(POWER_DIR)/netlist.v $(SIM_MODELS) \
		+test=$(1) +period_ns=$(POWER_PERIOD_NS) -vcd $(POWER_DIR)/$(1).full.vcd > $(POWER_DIR)/$(1).log 2>&1; \
	status=$$?; last=$$(grep -v -e '^- ' -e '^poppy: warning' $(POWER_DIR)/$(1).log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(POWER_DIR)/$(1).log; then \
		rm -f $(POWER_DIR)/$(1).full.vcd; echo "POWER CHECK FAIL: bench run $(1) on the netlist ($$last)"; exit 1; fi
	@python3 scripts/vcd_window.py $(POWER_DIR)/$(1).full.vcd $(POWER_DIR)/$(1).vcd --scope tb_punata_met.dut \
		--log $(POWER_DIR)/$(1).log; status=$$?; rm -f $(POWER_DIR)/$(1).full.vcd; \
		[ $$status -eq 0 ] || { echo "POWER CHECK FAIL: no window in the trace of $(1)"; exit 1; }
	@echo "Power of $(1), report in $(POWER_DIR)/$(1).rpt"
	@DESIGN_NAME=$(DESIGN_NAME) POWER_LEF="$(LAYOUT_LEF)" POWER_LIBERTY="$(POWER_LIBERTY)" \
	POWER_NETLIST=$(POWER_DIR)/netlist.v POWER_SDC=$(SDC_FILE) POWER_SPEF="$(if $(POWER_SPEF),$(POWER_DIR)/parasitics.spef)" \
	POWER_SCOPE=tb_punata_met/dut POWER_VCD=$(POWER_DIR)/$(1).vcd POWER_INSTANCES=$(POWER_DIR)/$(1).instances.json \
	timeout $(CHECK_TIMEOUT) openroad -no_init -exit -threads $(CHECK_THREADS) scripts/power_report.tcl \
		> $(POWER_DIR)/$(1).power.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$(1).power.log; echo "POWER CHECK FAIL: power analysis of $(1)"; exit 1; }
	@! grep -m5 '^\[WARNING STA-[0-9]*\] $(POWER_DIR)/parasitics.spef' $(POWER_DIR)/$(1).power.log \
		|| { echo "POWER CHECK FAIL: the parasitics do not match the netlist"; exit 1; }
	@grep -v 'STA-1212' $(POWER_DIR)/$(1).power.log > $(POWER_DIR)/$(1).rpt
endef

# Every run starts afresh from a copy of the netlist and its parasitics, so that a layout run that
# ends meanwhile cannot mix two databases in one table.
power-check: $(CELL_MODELS)
	$(call need_file,$(POWER_NETLIST),POWER CHECK)
	$(if $(POWER_SPEF),$(call need_file,$(POWER_SPEF),POWER CHECK))
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@cp -p $(POWER_NETLIST) $(POWER_DIR)/netlist.v
	$(if $(POWER_SPEF),@cp -p $(POWER_SPEF) $(POWER_DIR)/parasitics.spef)
	$(call power_run,workload)
	$(call power_run,quarter)
	$(call power_run,idle)
	@python3 scripts/power_breakdown.py --netlist $(POWER_DIR)/netlist.v --output $(POWER_DIR)/breakdown.txt \
		$(foreach run,workload quarter idle,--workload $(run)=$(POWER_DIR)/$(run).instances.json) \
		> $(POWER_DIR)/breakdown.log 2>&1 || { tail -5 $(POWER_DIR)/breakdown.log; echo "POWER CHECK FAIL: no breakdown"; exit 1; }
	@python3 scripts/power_table.py --full $(POWER_DIR)/workload.rpt --quarter $(POWER_DIR)/quarter.rpt \
		--idle $(POWER_DIR)/idle.rpt --corner $(POWER_CORNER) $(POWER_LIMITS) --output $(POWER_DIR)/power_table.txt \
		--netlist $(POWER_NETLIST) --netlist-copy $(POWER_DIR)/netlist.v --spef "$(POWER_SPEF)" \
		|| { echo "POWER CHECK FAIL: see $(POWER_DIR)/power_table.txt"; exit 1; }

# The table against the sustained run's report in place of the quarter and idle runs', and against
# a report that lost its total row.
power-check-broken:
	$(call need_file,$(POWER_DIR)/workload.rpt,POWER CHECK)
	@mkdir -p $(POWER_DIR)/broken
	sed '/^Total/d' $(POWER_DIR)/workload.rpt > $(POWER_DIR)/broken/no_total.rpt
	$(call expect_failure,python3 scripts/power_table.py --full $(POWER_DIR)/workload.rpt \
		--quarter $(POWER_DIR)/workload.rpt --idle $(POWER_DIR)/workload.rpt --corner $(POWER_CORNER) \
		$(POWER_LIMITS) --output $(POWER_DIR)/broken/table.txt --netlist swapped,$(POWER_DIR)/broken/swapped.log,POWER CHECK FAIL)
	$(call expect_failure,python3 scripts/power_table.py --full $(POWER_DIR)/broken/no_total.rpt \
		--quarter $(POWER_DIR)/quarter.rpt --idle $(POWER_DIR)/idle.rpt --corner $(POWER_CORNER) \
		$(POWER_LIMITS) --output $(POWER_DIR)/broken/table.txt --netlist no_total,$(POWER_DIR)/broken/no_total.log,no power row for Total)
	$(call expect_failure,python3 scripts/power_table.py --full $(POWER_DIR)/workload.rpt \
		--quarter $(POWER_DIR)/quarter.rpt --idle $(POWER_DIR)/idle.rpt --corner $(POWER_CORNER) \
		$(POWER_LIMITS) --full-limit 1.0 --idle-leakage-limit 0.01 --output $(POWER_DIR)/broken/table.txt \
		--netlist tight,$(POWER_DIR)/broken/tight.log,POWER CHECK FAIL: full load)

# TIMING REPORTS
# The exceptions of each mode with the endpoints that each one covers, and the five worst setup paths
# at SS and hold paths at FF of each mode. Both read the final database and its parasitics, with the
# test inputs held as sign-off holds them, in one session for each mode and corner.
TIMING_REPORTS = $(GRADE_BUILD)/timing
REPORT_DB     ?= $(RESULTS)/6_final.odb
REPORT_SPEF   ?= $(RESULTS)/6_final.spef
TIMING_MODES   = func shift

define need_layout
	$(call need_file,$(REPORT_DB),$(1))
	$(call need_file,$(REPORT_SPEF),$(1))
	@mkdir -p $(TIMING_REPORTS)
endef

# $(1) table file, $(2) line that closes each table, $(3) tables expected, $(4) name of the report
define collect_tables
	@cat $(1)
	@test $$(grep -c '$(2)' $(1)) -eq $(3) || { echo "$(4) FAIL: $(1) does not hold $(3) tables"; exit 1; }
endef

exception-report:
	$(call need_layout,EXCEPTION REPORT)
	@for mode in $(TIMING_MODES); do \
		echo "Exceptions of mode $$mode, log in $(TIMING_REPORTS)/exceptions_$$mode.log"; \
		LAYOUT_DB=$(REPORT_DB) LAYOUT_SPEF=$(REPORT_SPEF) SIGNOFF_MODE=$$mode \
		$(call run_layout_script,scripts/exception_endpoints.tcl,$(TIMING_REPORTS)/exceptions_$$mode.log); \
	done
	@sed -n '/^EXCEPTIONS IN MODE/,/^EXCEPTED ENDPOINTS/p' $(addprefix $(TIMING_REPORTS)/exceptions_,\
		$(addsuffix .log,$(TIMING_MODES))) > $(TIMING_REPORTS)/exceptions.txt
	$(call collect_tables,$(TIMING_REPORTS)/exceptions.txt,^EXCEPTED ENDPOINTS,2,EXCEPTION REPORT)

worst-paths:
	$(call need_layout,WORST PATHS)
	@for mode in $(TIMING_MODES); do for corner in SS FF; do \
		echo "Worst paths of mode $$mode at $$corner, log in $(TIMING_REPORTS)/paths_$${mode}_$$corner.log"; \
		LAYOUT_DB=$(REPORT_DB) LAYOUT_SPEF=$(REPORT_SPEF) SIGNOFF_MODE=$$mode PATHS_CORNER=$$corner \
		$(call run_layout_script,scripts/worst_paths.tcl,$(TIMING_REPORTS)/paths_$${mode}_$$corner.log); \
	done; done
	@for mode in $(TIMING_MODES); do for corner in SS FF; do \
		sed -n '/^WORST /,$$p' $(TIMING_REPORTS)/paths_$${mode}_$$corner.log; done; done > $(TIMING_REPORTS)/worst_paths.txt
	$(call collect_tables,$(TIMING_REPORTS)/worst_paths.txt,^WORST ,4,WORST PATHS)

# ENDPOINT GROUPS
# Every endpoint under PATHS_LIMIT ps of setup slack at SS, grouped by register, with the clock
# arrivals and clock gates of each group's worst path. REPORT_DB may be an earlier release's database.
PATHS_LIMIT ?= 10

.PHONY: endpoint-groups
endpoint-groups:
	$(call need_layout,ENDPOINT GROUPS)
	LAYOUT_DB=$(REPORT_DB) LAYOUT_SPEF=$(REPORT_SPEF) PATHS_CORNER=SS PATHS_LIMIT=$(PATHS_LIMIT) \
		$(call run_layout_script,scripts/endpoint_groups.tcl,$(TIMING_REPORTS)/endpoint_groups.log)
	@sed -n '/^ENDPOINT GROUPS/,$$p' $(TIMING_REPORTS)/endpoint_groups.log

# NORTH OUTPUT PATHS
# The setup path of every north output at SS, stage by stage, on a final database (REPORT_DB), which
# may be that of an earlier release. It is extracted afresh and timed from the views' constraints, as
# the view timing check's flat run is.
NORTH_PATHS       ?= $(TIMING_REPORTS)/north
NORTH_PATHS_COUNT ?= 6
NORTH_PATHS_PORTS ?= pu_neutral_data[29]

.PHONY: north-paths
north-paths: $(GRADE_BUILD)/$(DESIGN_NAME)_views.sdc
	$(call need_file,$(REPORT_DB),NORTH PATHS)
	@mkdir -p $(NORTH_PATHS)
	@LAYOUT_DB=$(REPORT_DB) PATHS_CORNER=SS PATHS_DIR=$(NORTH_PATHS) PATHS_SDC=$< \
	PATHS_COUNT=$(NORTH_PATHS_COUNT) PATHS_PORTS='$(NORTH_PATHS_PORTS)' \
	$(VIEW_LAYOUT) scripts/north_output_paths.tcl > $(NORTH_PATHS)/north_paths.log 2>&1 \
		|| { tail -5 $(NORTH_PATHS)/north_paths.log; echo "NORTH PATHS FAIL: log $(NORTH_PATHS)/north_paths.log"; exit 1; }
	@cat $(NORTH_PATHS)/north_outputs_SS.txt

# FEWER OWN SLOTS
# The bench against copies of the RTL with 6 and 7 own cluster slots. Both run to the end.
bench-slots:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory -k -f tb/bench.mk bench-own6 bench-own7 > $(BUILD)/bench-slots.log 2>&1; status=$$?; \
	for slots in 6 7; do cat $(BENCH_BUILD)-own$$slots/obj/*.result 2>/dev/null | sed "s/^/$$slots own slots, /"; done; \
	if [ $$status -eq 0 ]; then echo "BENCH SLOTS PASS: 6 and 7 own slots"; \
	else echo "BENCH SLOTS FAIL: log $(BUILD)/bench-slots.log"; exit 1; fi

# TESTBENCH IN FOUR STATES
# The twelve runs of the testbench on the RTL, from unknown registers.
bench-four-state: $(addprefix bench-four-state-,$(BENCH_RUNS))
	@cat $(addprefix $(CHECKS)/bench/,$(addsuffix .result,$(BENCH_RUNS)))
	@! grep -q FAIL $(addprefix $(CHECKS)/bench/,$(addsuffix .result,$(BENCH_RUNS)))

bench-four-state-%: $(BENCH_BUILD)/files.f
	@mkdir -p $(CHECKS)/bench
	@$(POPPY) -f $(BENCH_BUILD)/files.f --top $(BENCH_TOP) $(bench_args_$*) +period_ns=$(BENCH_PERIOD) \
		> $(CHECKS)/bench/$*.log 2>&1; status=$$?; \
	last=$$(tail -n 1 $(CHECKS)/bench/$*.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(CHECKS)/bench/$*.log; \
	then echo "$*: pass"; else echo "$*: FAIL (exit $$status, $$last)"; fi > $(CHECKS)/bench/$*.result

# HAND-OFF VIEWS
# The Liberty views against flat timing of the final netlist, the LEF against the final DEF and GDS,
# and a trial top that places, routes and times the block from its views alone. They read the views
# that make handoff wrote and never make them.
VIEWS             = $(HANDOFF)
VIEW_LIBERTY_DIR ?= $(VIEWS)
VIEW_LEF         ?= $(VIEWS)/$(DESIGN_NAME).lef
VIEW_SDC          = $(GRADE_BUILD)/$(DESIGN_NAME)_views.sdc
VIEW_CORNERS     ?= SS FF
VIEW_TIMING      ?= $(GRADE_CHECKS)/views
VIEW_PYTHON      ?= $(or $(PYTHON_EXE),python3)
VIEW_LAYOUT       = timeout $(CHECK_TIMEOUT) $(LAYOUT) -no_init -exit -threads $(CHECK_THREADS)
TOP_DIR           = flow/trial_top
TOP_CHECKS       ?= $(GRADE_CHECKS)/trial_top
TOP_REFERENCE    ?= $(TOP_CHECKS)/reference_SS.tcl

# The view may be optimistic by the rounding of its tables and their interpolation, 0.5 ps at most.
# It may be pessimistic by the clock reconvergence credit that flat timing gives between a port
# register and the budgets' reference register, which is never more than that register's spread
# from early to late arrival. The comparison takes the spread from the flat run.
VIEW_OPTIMISM = 0.5

view-checks: view-timing-check view-lef-check trial-top trial-top-1.0

# One script that prints its own PASS or FAIL line. A crash or time-out gets a FAIL line here.
# $(1) command, $(2) log, $(3) name of the check
define run_check
	@$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2); then grep '^$(3) PASS' $(2); \
	elif grep -q '^$(3) FAIL' $(2); then grep '^$(3) FAIL' $(2); exit 1; \
	else tail -5 $(2); echo "$(3) FAIL: exit $$status, log $(2)"; exit 1; fi
endef

# Flat timing of the final netlist with the corner's parasitics, from the SDC that the views were
# written from. It writes the budgets' reference arrivals and each port's slack.
# $(1) corner, $(2) output folder, $(3) name of the check
define flat_port_timing
	@VIEW_CORNER=$(1) VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(1).spef \
	VIEW_SDC=$(VIEW_SDC) VIEW_REFERENCE=$(2)/reference_$(1).tcl VIEW_SLACKS=$(2)/flat_$(1).txt \
	$(VIEW_LAYOUT) scripts/flat_port_timing.tcl > $(2)/flat_$(1).log 2>&1 \
		|| { tail -5 $(2)/flat_$(1).log; echo "$(3) FAIL: flat timing at $(1), log $(2)/flat_$(1).log"; exit 1; }
	@! grep -m5 '^\[WARNING STA-[0-9]*\] .*\.spef' $(2)/flat_$(1).log \
		|| { echo "$(3) FAIL: the parasitics do not match the netlist at $(1)"; exit 1; }
endef

# LIBERTY AGAINST FLAT TIMING
# At each corner the top holds the block alone, timed with its Liberty under the same budgets, and
# every port's setup and hold slack is compared with flat timing.
view_files = $(VIEWS)/$(DESIGN_NAME).v $(VIEW_SDC) $(VIEW_LEF) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBERTY_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef)

# The top with the block's Liberty at one corner. $(1) corner
define view_port_timing
	@VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTY=$(VIEW_LIBERTY_DIR)/$(DESIGN_NAME)_$(1).lib TECH_LEF=$(firstword $(LAYOUT_LEF)) \
	TOP_NETLIST=$(TOP_DIR)/$(DESIGN_NAME)_top.v TOP_NAME=$(DESIGN_NAME)_top TOP_SDC=$(TOP_DIR)/$(DESIGN_NAME)_top.sdc \
	TOP_CLOCK_PERIOD=$(CLOCK_PERIOD_PS) VIEW_REFERENCE=$(VIEW_TIMING)/reference_$(1).tcl VIEW_SLACKS=$(VIEW_TIMING)/liberty_$(1).txt \
	$(VIEW_LAYOUT) scripts/view_port_timing.tcl > $(VIEW_TIMING)/liberty_$(1).log 2>&1 \
		|| { tail -5 $(VIEW_TIMING)/liberty_$(1).log; echo "VIEW TIMING CHECK FAIL: view timing at $(1)"; exit 1; }
endef

define newline


endef

view-timing-check: $(VIEW_SDC)
	$(foreach file,$(view_files),$(call need_file,$(file),VIEW TIMING CHECK)$(newline))
	@rm -rf $(VIEW_TIMING) && mkdir -p $(VIEW_TIMING)
	$(foreach corner,$(VIEW_CORNERS),$(call flat_port_timing,$(corner),$(VIEW_TIMING),VIEW TIMING CHECK)$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call view_port_timing,$(corner))$(newline))
	$(call run_check,python3 scripts/compare_port_timing.py --check "VIEW TIMING CHECK" --optimism $(VIEW_OPTIMISM) \
		--report $(VIEW_TIMING)/report.txt $(foreach corner,$(VIEW_CORNERS),--corner $(corner) \
		$(addprefix $(VIEW_TIMING)/,flat_$(corner).txt liberty_$(corner).txt reference_$(corner).tcl)),$(VIEW_TIMING)/compare.log,VIEW TIMING CHECK)

# The same on a copy of the SS view in which the setup arc of one west input is 20 ps shorter.
VIEW_BROKEN = $(GRADE_CHECKS)/views-broken

view-timing-check-broken:
	$(call need_file,$(VIEWS)/$(DESIGN_NAME)_SS.lib,VIEW TIMING CHECK)
	@rm -rf $(VIEW_BROKEN) && mkdir -p $(VIEW_BROKEN)/liberty
	python3 tests/faults/shift_liberty_arc.py $(VIEWS)/$(DESIGN_NAME)_SS.lib $(VIEW_BROKEN)/liberty/$(DESIGN_NAME)_SS.lib \
		--pin 'in_clu1_data[32]' --type setup_rising --delta -20
	$(call expect_failure,$(MAKE) --no-print-directory view-timing-check VIEW_CORNERS=SS \
		VIEW_LIBERTY_DIR=$(VIEW_BROKEN)/liberty VIEW_TIMING=$(VIEW_BROKEN)/timing,$(VIEW_BROKEN)/timing.log,VIEW TIMING CHECK FAIL: .*optimistic)

# LEF AGAINST THE LAYOUT
# Pins as in the final DEF, the size of the die, and obstructions over everything drawn on the metal
# layers of the GDS. The SRAMs have no shapes in the GDS and count with their outline.
view-lef-check:
	$(call need_file,$(VIEW_LEF),VIEW LEF CHECK)
	$(call need_file,$(FINAL_DEF),VIEW LEF CHECK)
	$(call need_file,$(VIEWS)/$(DESIGN_NAME).gds,VIEW LEF CHECK)
	@mkdir -p $(CHECKS)/lef
	$(call run_check,$(VIEW_PYTHON) scripts/check_lef.py $(VIEW_LEF) $(FINAL_DEF) \
		$(VIEWS)/$(DESIGN_NAME).gds --macro $(DESIGN_NAME) $(addprefix --macro-lef ,$(ADDITIONAL_LEFS)),$(CHECKS)/lef/$(notdir $(VIEW_LEF)).log,VIEW LEF CHECK)

# The same on a copy with one east pin a track higher, and on one whose M3 obstruction covers only
# the west half of the die.
view-lef-check-broken:
	$(call need_file,$(VIEWS)/$(DESIGN_NAME).lef,VIEW LEF CHECK)
	@mkdir -p $(CHECKS)/lef-broken
	python3 tests/faults/damage_lef.py $(VIEWS)/$(DESIGN_NAME).lef $(CHECKS)/lef-broken/shifted_pin.lef \
		--shift-pin 'met_x[3]' 0 0.064
	python3 tests/faults/damage_lef.py $(VIEWS)/$(DESIGN_NAME).lef $(CHECKS)/lef-broken/half_obstruction.lef \
		--halve-obstruction M3
	$(call expect_failure,$(MAKE) --no-print-directory view-lef-check \
		VIEW_LEF=$(CHECKS)/lef-broken/shifted_pin.lef,$(CHECKS)/lef-broken/shifted_pin.log,VIEW LEF CHECK FAIL: met_x\[3\] has shapes)
	$(call expect_failure,$(MAKE) --no-print-directory view-lef-check \
		VIEW_LEF=$(CHECKS)/lef-broken/half_obstruction.lef,$(CHECKS)/lef-broken/half_obstruction.log,VIEW LEF CHECK FAIL: [0-9]* shapes on M3)

# TRIAL TOP
# The block from its LEF in a die 20 um larger east and west and 17 um north and south, its pins
# routed to the top's edges on M2 to M7, and its ports timed with the SS view against the same
# budgets at the top's pins. It passes with no router violation, open or unrouted net, and no
# negative port slack.
top_files = $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_SS.spef $(VIEW_SDC) $(VIEW_LEF) $(VIEWS)/$(DESIGN_NAME)_SS.lib

trial-top: $(VIEW_SDC)
	$(foreach file,$(top_files),$(call need_file,$(file),TRIAL TOP)$(newline))
	@rm -rf $(TOP_CHECKS) && mkdir -p $(TOP_CHECKS)
	$(call flat_port_timing,SS,$(TOP_CHECKS),TRIAL TOP)
	@echo "Trial top, log in $(TOP_CHECKS)/trial_top.log"
	@TOP_RESULTS=$(TOP_CHECKS) VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTY=$(VIEWS)/$(DESIGN_NAME)_SS.lib \
	TOP_NETLIST=$(TOP_DIR)/$(DESIGN_NAME)_top.v TOP_NAME=$(DESIGN_NAME)_top TOP_SDC=$(TOP_DIR)/$(DESIGN_NAME)_top.sdc \
	TOP_CLOCK_PERIOD=$(CLOCK_PERIOD_PS) VIEW_REFERENCE=$(TOP_REFERENCE) VIEW_SLACKS=$(TOP_CHECKS)/top_SS.txt \
	$(VIEW_LAYOUT) $(TOP_DIR)/trial_top.tcl > $(TOP_CHECKS)/trial_top.log 2>&1 \
		|| { grep -m3 -E '^\[ERROR|^Error' $(TOP_CHECKS)/trial_top.log; echo "TRIAL TOP FAIL: the layout run stopped, log $(TOP_CHECKS)/trial_top.log"; exit 1; }
	@VIEW_LEF=$(VIEW_LEF) TOP_DEF=$(TOP_CHECKS)/$(DESIGN_NAME)_top.def $(VIEW_LAYOUT) tools/check_wiring.tcl \
		> $(TOP_CHECKS)/wiring.log 2>&1 || { tail -5 $(TOP_CHECKS)/wiring.log; echo "TRIAL TOP FAIL: wiring check, log $(TOP_CHECKS)/wiring.log"; exit 1; }
	@log=$(TOP_CHECKS)/trial_top.log; \
	violations=$$(sed -n 's/.*Number of violations = \([0-9]*\)\./\1/p' $$log | tail -n 1); \
	length=$$(sed -n 's/^Total wire length = \([0-9.]*\) um\./\1/p' $$log | tail -n 1); \
	unrouted=$$(sed -n 's/^Unrouted signal nets: \([0-9]*\).*/\1/p' $$log); \
	faults=$$(sed -n 's/^Wiring faults: \([0-9]*\)$$/\1/p' $(TOP_CHECKS)/wiring.log); \
	if [ -z "$$violations" ] || [ -z "$$length" ] || [ -z "$$unrouted" ] || [ -z "$$faults" ]; then \
		echo "TRIAL TOP FAIL: no routing figures in $$log"; exit 1; fi; \
	if [ "$$violations" != 0 ] || [ "$$unrouted" != 0 ] || [ "$$faults" != 0 ]; then \
		echo "TRIAL TOP FAIL: $$violations router violations, $$unrouted unrouted nets, $$faults wiring faults"; exit 1; fi; \
	echo "routed $$length um, 0 router violations" > $(TOP_CHECKS)/route.txt
	$(call run_check,python3 scripts/compare_port_timing.py --check "TRIAL TOP" --least-slack 0 \
		--note "$$(cat $(TOP_CHECKS)/route.txt)" --report $(TOP_CHECKS)/report.txt \
		--corner SS $(addprefix $(TOP_CHECKS)/,flat_SS.txt top_SS.txt) $(TOP_REFERENCE),$(TOP_CHECKS)/compare.log,TRIAL TOP)

# The same top timed with the reference arrivals of release 1.0 at SS (run 16), against which chip
# tops were built. A later layout must close there too, so that a top takes it without change.
.PHONY: trial-top-1.0
trial-top-1.0:
	$(MAKE) --no-print-directory trial-top TOP_REFERENCE=$(TOP_DIR)/reference_1.0_SS.tcl TOP_CHECKS=$(GRADE_CHECKS)/trial_top_1.0

# The same with one east pin moved 10 um into the block, under its obstructions.
trial-top-broken:
	$(call need_file,$(VIEWS)/$(DESIGN_NAME).lef,TRIAL TOP)
	@mkdir -p $(GRADE_CHECKS)/trial-top-broken
	python3 tests/faults/damage_lef.py $(VIEWS)/$(DESIGN_NAME).lef $(GRADE_CHECKS)/trial-top-broken/inner_pin.lef \
		--shift-pin 'met_x[3]' -10 0
	$(call expect_failure,$(MAKE) --no-print-directory trial-top VIEW_LEF=$(GRADE_CHECKS)/trial-top-broken/inner_pin.lef \
		TOP_CHECKS=$(GRADE_CHECKS)/trial-top-broken/top,$(GRADE_CHECKS)/trial-top-broken/trial_top.log,TRIAL TOP FAIL)
