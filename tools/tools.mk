# TOOLS
SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# SYNTHESIS
# At medium effort the build missed its estimate by 2% (FLOW-044) and placement by 14 ps; high effort
# met both, for about 110 s of synthesis.
SYNTH_EFFORT ?= high

# The script reads its inputs from the environment of the recipe.
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RTL_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04[012]\]' $(SYNTH_DIR)/synth.log || true
endef

# LAYOUT SCRIPTS
# A plain layout script, run with the design's environment.
define run_layout_script
	$(LAYOUT) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# The timer setting of the scripts that write or check the hand-off views (timer_settings.tcl).
export LAYOUT_TIMER_TCL := $(CURDIR)/tools/timer_settings.tcl

# laypnr puts its version on the first line of every file that it writes. The hand-off views go
# without it, so that they name no tool and stay equal from one build of the tool to the next.
define drop_tool_header
	sed -i '1{/generated-by: laypnr/d}' $(1)
endef

# Constraints that match nothing show as timer warnings when the placed design reads them again.
define check_constraint_log
	! grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(1)
endef

# EQUIVALENCE
# The reference is the RTL without the scan outputs, and the candidate is the netlist of the last
# layout stage without them. The checker refuses linked paths and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
EQUIVALENCE_DIR = $(if $(realpath $(BUILD)),$(realpath $(BUILD))/equivalence,$(error the build folder is missing))

define run_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(TIMING_LIBERTY)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(1) $(EQUIVALENCE_DIR)/inputs/candidate.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/candidate.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_NAME)'" \
		"verilog_design2_top: '$(DESIGN_NAME)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(LAYOUT_LIBERTY)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'hclk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3000" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml
endef

comma := ,
space := $(subst ,, )
