BENCH_TOP    ?= tb_punata_met
BENCH_BUILD  ?= build/bench
BENCH_CELLS  ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_RTL_DIR ?= rtl
BENCH_TB_DIR  ?= tb
BENCH_RTL    ?= $(BENCH_RTL_DIR)/punata_met_pkg.sv \
  $(filter-out $(BENCH_RTL_DIR)/punata_met_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
# The bound checks of internal signals and the unit gate checks run only here and in the
# simulator's four-state runs. The sign-off bench must not reach inside the design, and its gate
# and mutant runs see a flat netlist.
BENCH_TB     := $(addprefix $(BENCH_TB_DIR)/,punata_met_model.sv punata_met_stimulus.sv tb_punata_met.sv \
  punata_met_checks.sv unit_gate_check.sv unit_gate_binds.sv)
BENCH_FILES   = $(BENCH_RTL) tests/models/fakeram7_128x64.sv $(BENCH_CELLS) $(BENCH_TB)
BENCH_PERIOD ?= 0.941
BENCH_FLAGS  ?=
BENCH_JOBS   ?= 4

BENCH_RUNS := workload quarter idle random1 random2 wrap inflight config resets lanes links registers

bench_args_workload  := +test=workload
bench_args_quarter   := +test=quarter
bench_args_idle      := +test=idle
bench_args_random1   := +test=random +seed=1
bench_args_random2   := +test=random +seed=2
bench_args_wrap      := +test=wrap
bench_args_inflight  := +test=inflight
bench_args_config    := +test=config
bench_args_resets    := +test=resets
bench_args_lanes     := +test=lanes
bench_args_links     := +test=links
bench_args_registers := +test=registers

.PHONY: bench bench-build bench-list bench-own6 bench-own7

bench-build: $(BENCH_BUILD)/V$(BENCH_TOP)

$(BENCH_BUILD)/V$(BENCH_TOP): $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) $(BENCH_FLAGS) \
	  --Mdir $(BENCH_BUILD) $(BENCH_FILES) > $(BENCH_BUILD).log 2>&1 || { tail -20 $(BENCH_BUILD).log; exit 1; }

# One log per run. A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
bench: $(addprefix bench-run-,$(BENCH_RUNS))
	@cat $(addprefix $(BENCH_BUILD)/,$(addsuffix .result,$(BENCH_RUNS)))
	@! grep -q FAIL $(addprefix $(BENCH_BUILD)/,$(addsuffix .result,$(BENCH_RUNS)))

bench-run-%: bench-build
	@$(BENCH_BUILD)/V$(BENCH_TOP) $(bench_args_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$*.log; then echo "$*: pass"; \
	else echo "$*: FAIL ($$last)"; fi > $(BENCH_BUILD)/$*.result

# File list for simulators that take -f.
bench-list: $(BENCH_BUILD)/files.f

$(BENCH_BUILD)/files.f: $(BENCH_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@

# The bench against a copy of the RTL with fewer own cluster slots.
bench-own6 bench-own7: bench-own%:
	rm -rf $(BENCH_BUILD)-own$*
	mkdir -p $(BENCH_BUILD)-own$*/rtl
	cp $(BENCH_RTL_DIR)/*.sv $(BENCH_BUILD)-own$*/rtl/
	sed -i 's/parameter int OWN_SLOTS = 8/parameter int OWN_SLOTS = $*/' $(BENCH_BUILD)-own$*/rtl/*.sv
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_BUILD=$(BENCH_BUILD)-own$*/obj \
	  BENCH_RTL="$(BENCH_BUILD)-own$*/rtl/punata_met_pkg.sv $(filter-out %/punata_met_pkg.sv,$(addprefix $(BENCH_BUILD)-own$*/rtl/,$(notdir $(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))))" \
	  BENCH_FLAGS=-GOWN_SLOTS=$*

# The bench against copies of the RTL that differ only in power: the control gate of lane 0's ingest
# held open, bit 4 of the park window count held at 1, an accumulator's holding flag inverted in its
# live flag, and bit 1 of the link array's winner register inverted or lost in slots_live. No port
# shows any of them, so a pass here needs the run to fail on the bound check's own message. The edited
# file loses its own assertions, as in a mutant run, because one of them would otherwise stop the park
# count run first.
BROKEN_CASES ?= control-gate park-count slot-live winner-inverted winner-lost

broken_file_control-gate    := ingest.sv
broken_edit_control-gate    := s/(ingest_valid \& lane_enabled) | decide_active/((LANE == 0 ? 1'b1 : ingest_valid) \& lane_enabled) | decide_active/
broken_run_control-gate     := idle
broken_message_control-gate := ingest control gate open outside a frame

broken_file_park-count      := neutral_scheduler.sv
broken_edit_park-count      := s/window_remaining <= load_count;/window_remaining <= load_count | COUNT_W'(16);/; s/window_remaining <= window_remaining - COUNT_W'(1);/window_remaining <= (window_remaining - COUNT_W'(1)) | COUNT_W'(16);/
broken_run_park-count       := workload
broken_message_park-count   := park window count

broken_file_slot-live       := slot_accumulator.sv
broken_edit_slot-live       := s/assign live = holding | reported;/assign live = ~holding | reported;/
broken_run_slot-live        := idle
broken_message_slot-live    := live flag of link slot

broken_file_winner-inverted    := link_array.sv
broken_edit_winner-inverted    := s/assign slots_live = (|slot_live) | (|winner_slots);/assign slots_live = (|slot_live) | (|(winner_slots ^ SLOTS'(2)));/
broken_run_winner-inverted     := idle
broken_message_winner-inverted := link array slots_live

# The lost bit matters only while slot 1's fresh link is the one live slot, which random1 reaches in six
# cycles over both lanes. None of them falls on a region change, so no register differs and only the
# check of slots_live itself fails.
broken_file_winner-lost     := link_array.sv
broken_edit_winner-lost     := s/assign slots_live = (|slot_live) | (|winner_slots);/assign slots_live = (|slot_live) | (|(winner_slots \& ~SLOTS'(2)));/
broken_run_winner-lost      := random1
broken_message_winner-lost  := link array slots_live

.PHONY: bench-broken

bench-broken: $(addprefix bench-broken-,$(BROKEN_CASES))

bench-broken-%:
	@rm -rf $(BENCH_BUILD)-broken-$*
	@mkdir -p $(BENCH_BUILD)-broken-$*/rtl
	@cp $(BENCH_RTL_DIR)/*.sv $(BENCH_BUILD)-broken-$*/rtl/
	@sed -i "$(broken_edit_$*)" $(BENCH_BUILD)-broken-$*/rtl/$(broken_file_$*)
	@! cmp -s $(BENCH_RTL_DIR)/$(broken_file_$*) $(BENCH_BUILD)-broken-$*/rtl/$(broken_file_$*) || { echo "$*: FAIL (no edit made)"; exit 1; }
	@sed -i '/^ *assert property/d' $(BENCH_BUILD)-broken-$*/rtl/$(broken_file_$*)
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-run-$(broken_run_$*) BENCH_BUILD=$(BENCH_BUILD)-broken-$*/obj \
	  BENCH_RTL="$(BENCH_BUILD)-broken-$*/rtl/punata_met_pkg.sv $(filter-out %/punata_met_pkg.sv,$(addprefix $(BENCH_BUILD)-broken-$*/rtl/,$(notdir $(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))))"
	@log=$(BENCH_BUILD)-broken-$*/obj/$(broken_run_$*).log; \
	if grep -q FAIL $(BENCH_BUILD)-broken-$*/obj/$(broken_run_$*).result && grep -q '$(broken_message_$*)' $$log; then \
	  echo "$*: caught, $$(grep -m1 '$(broken_message_$*)' $$log)"; \
	else echo "$*: FAIL (not caught by its check, log $$log)"; exit 1; fi

# BROKEN UNIT ENABLES
# The bench against copies of the RTL with one term taken out of a unit's busy signal, or a gated
# register's D taken for its Q. A case passes only when its run fails on the unit gate check's own
# message, since three of the four leave every port as it was.
UNIT_CASES := frame-start preload clear held-live

unit_file_frame-start := ingest.sv
unit_edit_frame-start := s/busy_next = in_start | /busy_next = /
unit_run_frame-start  := idle

unit_file_preload     := link_array.sv
unit_edit_preload     := s/data_first_next | preload_write_next/data_first_next/
unit_run_preload      := workload

unit_file_clear       := projection.sv
unit_edit_clear       := s/ | clear_next;/;/
unit_run_clear        := idle

unit_file_held-live   := residual.sv
unit_edit_held-live   := s/(captured_live | held_live | pending_live)/(captured_live | captured_live | pending_live)/
unit_run_held-live    := links

UNIT_MESSAGE := while its unit gate is closed

.PHONY: bench-unit-broken bench-duty

bench-unit-broken: $(addprefix bench-unit-broken-,$(UNIT_CASES))

bench-unit-broken-%:
	@rm -rf $(BENCH_BUILD)-unit-$*
	@mkdir -p $(BENCH_BUILD)-unit-$*/rtl
	@cp rtl/*.sv $(BENCH_BUILD)-unit-$*/rtl/
	@sed -i -e '$(unit_edit_$*)' $(BENCH_BUILD)-unit-$*/rtl/$(unit_file_$*)
	@! cmp -s rtl/$(unit_file_$*) $(BENCH_BUILD)-unit-$*/rtl/$(unit_file_$*) || { echo "$*: FAIL (no edit made)"; exit 1; }
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-run-$(unit_run_$*) BENCH_BUILD=$(BENCH_BUILD)-unit-$*/obj \
	  BENCH_RTL="$(BENCH_BUILD)-unit-$*/rtl/punata_met_pkg.sv $(filter-out %/punata_met_pkg.sv,$(addprefix $(BENCH_BUILD)-unit-$*/,$(sort $(wildcard rtl/*.sv))))"
	@log=$(BENCH_BUILD)-unit-$*/obj/$(unit_run_$*).log; \
	if grep -q FAIL $(BENCH_BUILD)-unit-$*/obj/$(unit_run_$*).result && grep -q '$(UNIT_MESSAGE)' $$log; then \
	  echo "$*: caught, $$(grep -m1 -o '[^ .]*_gate\.u_unit_probe enabled at [0-9.]* ns' $$log)"; \
	else echo "$*: FAIL (not caught by the unit gate check, log $$log)"; exit 1; fi

# OPEN CYCLES OF THE UNIT GATES
# A second pass of the sustained, quarter and idle runs prints how many cycles of the activity window
# found each unit gate and each SRAM gate open.
DUTY_RUNS := workload quarter idle

bench-duty: $(addprefix bench-duty-,$(DUTY_RUNS))

bench-duty-%: bench-run-%
	@grep -q pass $(BENCH_BUILD)/$*.result || { echo "$*: FAIL (the run itself fails)"; exit 1; }
	@from=$$(sed -n 's/^FIGURE window_from_ns //p' $(BENCH_BUILD)/$*.log); \
	to=$$(sed -n 's/^FIGURE window_to_ns //p' $(BENCH_BUILD)/$*.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "$*: FAIL (no activity window in $(BENCH_BUILD)/$*.log)"; exit 1; }; \
	$(BENCH_BUILD)/V$(BENCH_TOP) $(bench_args_$*) +period_ns=$(BENCH_PERIOD) +unit_duty \
	  +unit_duty_from_ns=$$from +unit_duty_to_ns=$$to > $(BENCH_BUILD)/$*.duty.log 2>&1; \
	grep -q '^BENCH PASS' $(BENCH_BUILD)/$*.duty.log || { echo "$*: FAIL (log $(BENCH_BUILD)/$*.duty.log)"; exit 1; }; \
	sed -n 's/^- unit gate tb_punata_met\.dut\.\(.*\)\.u_[a-z]*_duty\(\[[0-9]\]\)\{0,1\} open in \(.*\)$$/$* \1\2 \3/p' \
	  $(BENCH_BUILD)/$*.duty.log | sort > $(BENCH_BUILD)/$*.duty; \
	[ -s $(BENCH_BUILD)/$*.duty ] || { echo "$*: FAIL (no duty lines)"; exit 1; }; \
	cat $(BENCH_BUILD)/$*.duty
