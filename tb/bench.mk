BENCH_TOP    ?= tb_punata_met
BENCH_BUILD  ?= build/bench
BENCH_CELLS  ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_RTL    ?= rtl/punata_met_pkg.sv $(filter-out rtl/punata_met_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB     := tb/punata_met_model.sv tb/punata_met_stimulus.sv tb/tb_punata_met.sv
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
	cp rtl/*.sv $(BENCH_BUILD)-own$*/rtl/
	sed -i 's/parameter int OWN_SLOTS = 8/parameter int OWN_SLOTS = $*/' $(BENCH_BUILD)-own$*/rtl/*.sv
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_BUILD=$(BENCH_BUILD)-own$*/obj \
	  BENCH_RTL="$(BENCH_BUILD)-own$*/rtl/punata_met_pkg.sv $(filter-out %/punata_met_pkg.sv,$(addprefix $(BENCH_BUILD)-own$*/,$(sort $(wildcard rtl/*.sv))))" \
	  BENCH_FLAGS=-GOWN_SLOTS=$*
