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
