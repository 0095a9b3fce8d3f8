# PROJECT CHECKS
# Scan shift, four-state reset, power ratios and the bench at fewer own slots. Each target prints one
# PASS or FAIL line and fails on anything but a pass, a missing input or tool included. Flow results
# are never prerequisites here, so that a check does not start a layout run.

CHECKS         = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_NETLIST ?= $(BUILD)/$(DESIGN_NAME)_final.v

.PHONY: checks scan-check four-state-check power-check bench-slots placed-netlist \
	scan-check-broken four-state-check-broken power-check-broken

checks: scan-check four-state-check power-check bench-slots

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

# POWER RATIOS
# The bench's sustained, quarter and idle runs on the netlist, traced over the window that each run
# prints, and analysed with the SDC, the parasitics and the Liberty of one corner.
POWER_DIR           = $(BUILD)/power
POWER_NETLIST      ?= $(CHECK_NETLIST)
POWER_SPEF         ?= $(RESULTS)/6_final.spef
POWER_CORNER       ?= SS
POWER_PERIOD_NS    ?= 0.941
POWER_IDLE_LIMIT    = 15
POWER_QUARTER_LIMIT = 45
POWER_LIBERTY       = $(foreach vt,$(SYNTH_VTS),$(filter-out %FAKE.lib,\
	$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(POWER_CORNER)_nldm_*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
POWER_BENCH         = tb/punata_met_model.sv tb/punata_met_stimulus.sv tb/tb_punata_met.sv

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
	@DESIGN_NAME=$(DESIGN_NAME) POWER_LEF="$(SYNTH_LEF)" POWER_LIBERTY="$(POWER_LIBERTY)" \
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
	@python3 scripts/power_table.py --full $(POWER_DIR)/workload.rpt --quarter $(POWER_DIR)/quarter.rpt \
		--idle $(POWER_DIR)/idle.rpt --corner $(POWER_CORNER) --quarter-limit $(POWER_QUARTER_LIMIT) \
		--idle-limit $(POWER_IDLE_LIMIT) --output $(POWER_DIR)/power_table.txt \
		--netlist $(POWER_NETLIST) --netlist-copy $(POWER_DIR)/netlist.v --spef "$(POWER_SPEF)" \
		|| { echo "POWER CHECK FAIL: see $(POWER_DIR)/power_table.txt"; exit 1; }
	@python3 scripts/power_breakdown.py --netlist $(POWER_DIR)/netlist.v --output $(POWER_DIR)/breakdown.txt \
		$(foreach run,workload quarter idle,--workload $(run)=$(POWER_DIR)/$(run).instances.json) \
		> $(POWER_DIR)/breakdown.log 2>&1 || { tail -5 $(POWER_DIR)/breakdown.log; echo "POWER CHECK FAIL: no breakdown"; exit 1; }

# The table against the sustained run's report in place of the quarter and idle runs', and against
# a report that lost its total row.
power-check-broken:
	$(call need_file,$(POWER_DIR)/workload.rpt,POWER CHECK)
	@mkdir -p $(POWER_DIR)/broken
	sed '/^Total/d' $(POWER_DIR)/workload.rpt > $(POWER_DIR)/broken/no_total.rpt
	$(call expect_failure,python3 scripts/power_table.py --full $(POWER_DIR)/workload.rpt \
		--quarter $(POWER_DIR)/workload.rpt --idle $(POWER_DIR)/workload.rpt --corner $(POWER_CORNER) \
		--quarter-limit $(POWER_QUARTER_LIMIT) --idle-limit $(POWER_IDLE_LIMIT) \
		--output $(POWER_DIR)/broken/table.txt --netlist swapped,$(POWER_DIR)/broken/swapped.log,POWER CHECK FAIL)
	$(call expect_failure,python3 scripts/power_table.py --full $(POWER_DIR)/broken/no_total.rpt \
		--quarter $(POWER_DIR)/quarter.rpt --idle $(POWER_DIR)/idle.rpt --corner $(POWER_CORNER) \
		--quarter-limit $(POWER_QUARTER_LIMIT) --idle-limit $(POWER_IDLE_LIMIT) \
		--output $(POWER_DIR)/broken/table.txt --netlist no_total,$(POWER_DIR)/broken/no_total.log,no power row for Total)

# FEWER OWN SLOTS
# The bench against copies of the RTL with 6 and 7 own cluster slots. Both run to the end.
bench-slots:
	@$(MAKE) --no-print-directory -k -f tb/bench.mk bench-own6 bench-own7 > $(BUILD)/bench-slots.log 2>&1; status=$$?; \
	for slots in 6 7; do cat $(BUILD)/bench-own$$slots/obj/*.result 2>/dev/null | sed "s/^/$$slots own slots, /"; done; \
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
