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

# BOUND CHECKS ON BROKEN COPIES
# The patched bench with its bound checks, on copies of the patched RTL that break them. The two
# cases of the link slots' live flags are the mutants that sign-off's bench cannot see at the ports.
.PHONY: eco-bench-broken
eco-bench-broken: eco-sources
	$(MAKE) --no-print-directory -f tb/bench.mk bench-broken BENCH_RTL_DIR=$(ECO_SOURCES)/rtl \
		BENCH_TB_DIR=$(ECO_SOURCES)/tb BENCH_BUILD=$(ECO_BUILD)/bench
