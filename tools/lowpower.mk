# RELEASES 1.2 AND 1.3 (POWER RECOVERY AT 1.125 GHZ)
# Release 1.3 is release 1.2 with the reset and regeneration mend. Release
# 1.2 itself builds at commit 05607df.
# Release 1.1's function with clock gates on the SRAM clock pins, the slices'
# coefficient registers and gated register groups, as a new layout at
# 1.125 GHz in release 1.1's floorplan, constraints, outline and pins.
# rtl/, tb/ and flow/ stay as they are: the changes are patches, applied to
# copies in $(LOWPOWER_DIR), after the ECO's patches for the RTL and bench.
LOWPOWER_DIR ?= $(BUILD)/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_RTL_PATCH := lowpower/rtl.patch
LOWPOWER_CASE_PATCH := lowpower/coef_reg_tb.patch
LOWPOWER_PATCHES := $(ECO_PATCHES) $(LOWPOWER_RTL_PATCH) $(wildcard $(LOWPOWER_CASE_PATCH)) $(MEND_PATCHES)
LOWPOWER_FLOW_PATCH := lowpower/flow.patch
LOWPOWER_DESIGN_JSON := $(LOWPOWER_SRC)/design.json
LOWPOWER_SYNTH_DIR := $(LOWPOWER_DIR)/synth
LOWPOWER_SYNTH_NETLIST := $(LOWPOWER_SYNTH_DIR)/$(TOP).synth.v
LOWPOWER_FLOW_DIR := $(LOWPOWER_DIR)/flow
LOWPOWER_PNR_DIR := $(LOWPOWER_DIR)/pnr
LOWPOWER_CONFIG := signoff/$(TOP)_lowpower.toml

.PHONY: lowpower-src lowpower-flow lowpower-synth lowpower-floorplan lowpower-place lowpower-cts \
	lowpower-route lowpower-eco lowpower-layout lowpower-bench lowpower-bench-reset-x \
	lowpower-bench-saturate lowpower-eq lowpower-check-floorplan lowpower-clock-report lowpower-vt-mix \
	lowpower-worst-paths lowpower-scan-shift lowpower-views lowpower-chip-check lowpower-abstract-check \
	lowpower-spare-report lowpower-pictures lowpower-signoff-function lowpower-ci-early lowpower-signoff

# SOURCES
lowpower-src: $(LOWPOWER_DESIGN_JSON)

$(LOWPOWER_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(LOWPOWER_PATCHES) \
		scripts/source_tree.py FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(LOWPOWER_DESIGN_JSON): $(LOWPOWER_SRC).inputs
	$(PYTHON) scripts/source_tree.py --out $(LOWPOWER_SRC) $(LOWPOWER_PATCHES)

LOWPOWER_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(LOWPOWER_DESIGN_JSON)"))["files"] if "/models/" not in f))')

# LAYOUT SCRIPTS
# flow/ with release 1.2's patch
lowpower-flow: $(LOWPOWER_FLOW_DIR)/.done

$(LOWPOWER_FLOW_DIR).inputs: $(wildcard flow/*) $(LOWPOWER_FLOW_PATCH) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(LOWPOWER_FLOW_DIR)/.done: $(LOWPOWER_FLOW_DIR).inputs
	rm -rf $(LOWPOWER_FLOW_DIR)
	mkdir -p $(LOWPOWER_FLOW_DIR)
	cp flow/* $(LOWPOWER_FLOW_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(LOWPOWER_DIR) < $(LOWPOWER_FLOW_PATCH)
	touch $@

# Every layout rule of tools/pnr.mk and tools/views.mk, on release 1.2's
# netlist, scripts and folders, with release 1.1's constraints
LOWPOWER_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(LOWPOWER_SYNTH_DIR) PNR_DIR=$(LOWPOWER_PNR_DIR) \
	FINAL_DIR=$(LOWPOWER_PNR_DIR) FLOW_DIR=$(LOWPOWER_FLOW_DIR) \
	VIEWS_DIR=$(LOWPOWER_DIR)/views CHIP_DIR=$(LOWPOWER_DIR)/chip \
	WORST_PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)-lowpower/parasitics \
	CROSSING_DIR=$(LOWPOWER_DIR) CROSSING_NETLIST=$(LOWPOWER_SYNTH_NETLIST) RTL_FILES="$(LOWPOWER_RTL_FILES)"

# SYNTHESIS
lowpower-synth: lowpower-src
	$(LOWPOWER_MAKE) $(LOWPOWER_SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage rebuilds what it needs, from the synthesis on.
lowpower-floorplan: lowpower-synth lowpower-flow
	$(LOWPOWER_MAKE) $(LOWPOWER_PNR_DIR)/2_floorplan.odb

lowpower-place: lowpower-floorplan
	$(LOWPOWER_MAKE) $(LOWPOWER_PNR_DIR)/3_place.odb

lowpower-cts: lowpower-place
	$(LOWPOWER_MAKE) $(LOWPOWER_PNR_DIR)/4_cts.odb

lowpower-route: lowpower-cts
	$(LOWPOWER_MAKE) $(LOWPOWER_PNR_DIR)/5_route.odb

lowpower-eco: lowpower-route
	$(LOWPOWER_MAKE) $(LOWPOWER_PNR_DIR)/5_eco.odb

lowpower-layout: lowpower-eco
	$(LOWPOWER_MAKE) $(LOWPOWER_PNR_DIR)/6_final.gds

# BENCH
lowpower-bench: lowpower-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(LOWPOWER_DESIGN_JSON) BENCH_DIR=$(LOWPOWER_DIR)/tb

lowpower-bench-reset-x: lowpower-src
	$(MAKE) --no-print-directory bench-reset-x DESIGN_JSON=$(LOWPOWER_DESIGN_JSON) BENCH_DIR=$(LOWPOWER_DIR)/tb

lowpower-bench-saturate: lowpower-src
	$(MAKE) --no-print-directory bench-saturate DESIGN_JSON=$(LOWPOWER_DESIGN_JSON) BENCH_DIR=$(LOWPOWER_DIR)/tb

# CHECKS OF THE LAYOUT
# Equivalence of the final netlist with release 1.2's RTL, guided by its
# own synthesis stages
lowpower-eq: lowpower-src
	$(LOWPOWER_MAKE) eq-lowpower-final EQ_DIR=$(LOWPOWER_DIR)/eq

.PHONY: eq-lowpower-final
eq-lowpower-final: $(LIBS)
	$(call equivalence,final,$(PNR_DIR)/6_final.v)

lowpower-check-floorplan: lowpower-place
	$(LOWPOWER_MAKE) check-floorplan

lowpower-clock-report: lowpower-src lowpower-flow
	$(LOWPOWER_MAKE) clock-report

lowpower-vt-mix: lowpower-src lowpower-flow
	$(LOWPOWER_MAKE) vt-mix

lowpower-worst-paths: lowpower-src lowpower-flow
	$(LOWPOWER_MAKE) worst-paths

lowpower-scan-shift: lowpower-src lowpower-flow
	$(LOWPOWER_MAKE) scan-shift SCAN_DIR=$(LOWPOWER_DIR)/scan SCAN_NETLIST=$(LOWPOWER_PNR_DIR)/6_final.v \
		SCAN_DEF=$(LOWPOWER_PNR_DIR)/6_final.def

lowpower-views: lowpower-src lowpower-flow
	$(LOWPOWER_MAKE) views views-check

lowpower-chip-check: lowpower-views
	$(LOWPOWER_MAKE) chip-check

# Release 1.2 keeps release 1.1's outline and pins, so its abstract must
# give the same size and pins as release 1.1's.
lowpower-abstract-check: lowpower-views views
	$(PYTHON) scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(LOWPOWER_DIR)/views/$(TOP).lef

lowpower-crossing-list: lowpower-synth
	$(LOWPOWER_MAKE) crossing-list

lowpower-spare-report: lowpower-src lowpower-flow
	@mkdir -p $(LOWPOWER_PNR_DIR)/reports
	$(LOWPOWER_MAKE) spare-report

lowpower-pictures: lowpower-src lowpower-flow
	$(LOWPOWER_MAKE) layout-routed LAYOUT_PICTURE=doc/lowpower_layout.png
	$(LOWPOWER_MAKE) layout-floorplan FLOORPLAN_PICTURE=doc/lowpower_layout_floorplan.png

# POWER BY GROUP
# The sign-off's per-instance power split into SRAMs by kind, flops, clock
# cells and other logic, with each SRAM clock pin's toggle rate. Release
# 1.1's comes from a power run of its own sign-off configuration on its
# final layout, release 1.2's from its sign-off.
POWER_SPLIT_DIR := $(BUILD)/power_split
POWER_RUN_1.1 := $(BUILD)/signoff/release_1_1_power

.PHONY: power-split-1.1 power-split-1.2
power-split-1.1: eco-layout
	$(SIGNOFF) run $(CONFIG) --only power --out $(POWER_RUN_1.1) > $(POWER_SPLIT_DIR).1.1.log 2>&1 \
		|| (tail -n 20 $(POWER_SPLIT_DIR).1.1.log; exit 1)
	@mkdir -p $(POWER_SPLIT_DIR)
	$(PYTHON) scripts/power_split.py $(POWER_RUN_1.1) --csv $(POWER_SPLIT_DIR)/release_1_1.csv

power-split-1.2:
	@mkdir -p $(POWER_SPLIT_DIR)
	$(PYTHON) scripts/power_split.py $(BUILD)/signoff/$(TOP)-lowpower --csv $(POWER_SPLIT_DIR)/release_1_2.csv

# The power split and the abstract comparison on bad inputs made from
# release 1.2's sign-off run and abstract: each must fail.
.PHONY: lowpower-checks-bad
lowpower-checks-bad:
	POWER_RUN=$(BUILD)/signoff/$(TOP)-lowpower LEF=$(LOWPOWER_DIR)/views/$(TOP).lef BAD_DIR=$(BUILD)/faults/lowpower \
		PYTHON=$(PYTHON) bash scripts/lowpower_bad_inputs.sh

# SIGN-OFF
lowpower-signoff-function: lowpower-src
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/lowpower_function

lowpower-ci-early: lowpower-place
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --early $(LOWPOWER_PNR_DIR)/3_place.def --out $(BUILD)/signoff/lowpower_early

lowpower-signoff:
	bash scripts/lowpower_steps.sh
