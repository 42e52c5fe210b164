# RELEASES 2.2 AND 2.3 (THE SPEED GRADE AT LOW POWER)
# Release 2.3 is release 2.2 with the reset and regeneration mend. Release
# 2.2 itself builds at commit 01f8654.
# Release 2.1's function with release 1.2's clock gates and coefficient
# registers, as a new layout at 813.8 ps in release 1.1's outline and pins.
# rtl/, tb/, flow/ and the earlier releases' patches stay as they are: the
# changes are patches, applied to copies in $(GRADE22_DIR), after release
# 2.1's patches for the RTL and release 1.1's for the bench.
GRADE22_DIR ?= $(BUILD)/grade22
GRADE22_SRC := $(GRADE22_DIR)/src
GRADE22_RTL_PATCH := grade22/rtl.patch
GRADE22_CASE_PATCH := grade22/cases_tb.patch
GRADE22_PATCHES := $(GRADE_RTL_PATCHES) $(GRADE21_RTL_PATCH) $(GRADE22_RTL_PATCH) $(GRADE22_CASE_PATCH) \
	$(MEND_PATCHES)
GRADE22_FLOW_PATCH := grade22/flow.patch
GRADE22_PIN_TABLE := grade22/frozen_pins.tcl
# The grade's constraints, with scan_en timed from the start of the cycle in
# the flow's variant
GRADE22_SDC := constraints/$(TOP)_grade22_func.sdc
GRADE22_DESIGN_JSON := $(GRADE22_SRC)/design.json
GRADE22_SYNTH_DIR := $(GRADE22_DIR)/synth
GRADE22_SYNTH_NETLIST := $(GRADE22_SYNTH_DIR)/$(TOP).synth.v
GRADE22_FLOW_DIR := $(GRADE22_DIR)/flow
GRADE22_PNR_DIR := $(GRADE22_DIR)/pnr
GRADE22_CONFIG := signoff/$(TOP)_grade22.toml

.PHONY: grade22-src grade22-flow grade22-synth grade22-floorplan grade22-place grade22-cts grade22-route \
	grade22-eco grade22-layout grade22-bench grade22-bench-reset-x grade22-bench-saturate grade22-eq \
	grade22-check-floorplan grade22-clock-report grade22-vt-mix grade22-worst-paths grade22-scan-shift \
	grade22-views grade22-chip-check grade22-abstract-check grade22-crossing-list grade22-spare-report \
	grade22-pictures grade22-families grade22-pin-table grade22-signoff-function grade22-ci-early grade22-signoff

# SOURCES
grade22-src: $(GRADE22_DESIGN_JSON)

$(GRADE22_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(GRADE22_PATCHES) \
		scripts/source_tree.py FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(GRADE22_DESIGN_JSON): $(GRADE22_SRC).inputs
	$(PYTHON) scripts/source_tree.py --out $(GRADE22_SRC) --period $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) \
		$(GRADE22_PATCHES)

GRADE22_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(GRADE22_DESIGN_JSON)"))["files"] if "/models/" not in f))')

# LAYOUT SCRIPTS
# flow/ with release 2.2's patch
grade22-flow: $(GRADE22_FLOW_DIR)/.done

$(GRADE22_FLOW_DIR).inputs: $(wildcard flow/*) $(GRADE22_FLOW_PATCH) $(GRADE22_PIN_TABLE) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(GRADE22_FLOW_DIR)/.done: $(GRADE22_FLOW_DIR).inputs
	rm -rf $(GRADE22_FLOW_DIR)
	mkdir -p $(GRADE22_FLOW_DIR)
	cp flow/* $(GRADE22_FLOW_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(GRADE22_DIR) < $(GRADE22_FLOW_PATCH)
	cp $(GRADE22_PIN_TABLE) $(GRADE22_FLOW_DIR)/pins.tcl
	touch $@

# Release 1.1's pins as place_pin commands, from its final DEF. The table
# is committed; this rule writes it again and fails if it differs.
grade22-pin-table: eco-layout
	$(PYTHON) scripts/pin_table.py $(FINAL_DIR)/6_final.def $(GRADE22_DIR)/frozen_pins.tcl
	diff $(GRADE22_PIN_TABLE) $(GRADE22_DIR)/frozen_pins.tcl && echo "pin table: $(GRADE22_PIN_TABLE) equals release 1.1's pins"

# Every layout rule of tools/pnr.mk and tools/views.mk, on release 2.2's
# netlist, scripts and folders, with the grade's constraints
GRADE22_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE22_SYNTH_DIR) PNR_DIR=$(GRADE22_PNR_DIR) \
	FINAL_DIR=$(GRADE22_PNR_DIR) FLOW_DIR=$(GRADE22_FLOW_DIR) PNR_SDC=$(GRADE22_SDC) SYNTH_SDC=$(GRADE_SDC) \
	VIEWS_DIR=$(GRADE22_DIR)/views CHIP_DIR=$(GRADE22_DIR)/chip CHIP_SIDE_SOURCE=$(GRADE_CHIP_SDC) \
	CHIP_CORE_PERIOD=$(GRADE_PERIOD_PS) WORST_PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)-grade22/parasitics \
	CROSSING_DIR=$(GRADE22_DIR) CROSSING_NETLIST=$(GRADE22_SYNTH_NETLIST) RTL_FILES="$(GRADE22_RTL_FILES)"

# SYNTHESIS
grade22-synth: grade22-src
	$(GRADE22_MAKE) $(GRADE22_SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage rebuilds what it needs, from the synthesis on.
grade22-floorplan: grade22-synth grade22-flow
	$(GRADE22_MAKE) $(GRADE22_PNR_DIR)/2_floorplan.odb

grade22-place: grade22-floorplan
	$(GRADE22_MAKE) $(GRADE22_PNR_DIR)/3_place.odb

grade22-cts: grade22-place
	$(GRADE22_MAKE) $(GRADE22_PNR_DIR)/4_cts.odb

grade22-route: grade22-cts
	$(GRADE22_MAKE) $(GRADE22_PNR_DIR)/5_route.odb

grade22-eco: grade22-route
	$(GRADE22_MAKE) $(GRADE22_PNR_DIR)/5_eco.odb

grade22-layout: grade22-eco
	$(GRADE22_MAKE) $(GRADE22_PNR_DIR)/6_final.gds

# BENCH
grade22-bench: grade22-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(GRADE22_DESIGN_JSON) BENCH_DIR=$(GRADE22_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

grade22-bench-reset-x: grade22-src
	$(MAKE) --no-print-directory bench-reset-x DESIGN_JSON=$(GRADE22_DESIGN_JSON) BENCH_DIR=$(GRADE22_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

grade22-bench-saturate: grade22-src
	$(MAKE) --no-print-directory bench-saturate DESIGN_JSON=$(GRADE22_DESIGN_JSON) BENCH_DIR=$(GRADE22_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

# CHECKS OF THE LAYOUT
# Equivalence of the final netlist with release 2.2's RTL, guided by its
# own synthesis stages
grade22-eq: grade22-src
	$(GRADE22_MAKE) eq-grade22-final EQ_DIR=$(GRADE22_DIR)/eq

.PHONY: eq-grade22-final
eq-grade22-final: $(LIBS)
	$(call equivalence,final,$(PNR_DIR)/6_final.v)

grade22-check-floorplan: grade22-place
	$(GRADE22_MAKE) check-floorplan

grade22-clock-report: grade22-src grade22-flow
	$(GRADE22_MAKE) clock-report

grade22-vt-mix: grade22-src grade22-flow
	$(GRADE22_MAKE) vt-mix

grade22-worst-paths: grade22-src grade22-flow
	$(GRADE22_MAKE) worst-paths

grade22-scan-shift: grade22-src grade22-flow
	$(GRADE22_MAKE) scan-shift SCAN_DIR=$(GRADE22_DIR)/scan SCAN_NETLIST=$(GRADE22_PNR_DIR)/6_final.v \
		SCAN_DEF=$(GRADE22_PNR_DIR)/6_final.def

grade22-views: grade22-src grade22-flow
	$(GRADE22_MAKE) views views-check

grade22-chip-check: grade22-views
	$(GRADE22_MAKE) chip-check

# Release 2.2 keeps release 1.1's outline and pins, so its abstract must
# give the same size and pins as release 1.1's.
grade22-abstract-check: grade22-views views
	$(PYTHON) scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(GRADE22_DIR)/views/$(TOP).lef

grade22-crossing-list: grade22-synth
	$(GRADE22_MAKE) crossing-list

grade22-spare-report: grade22-src grade22-flow
	@mkdir -p $(GRADE22_PNR_DIR)/reports
	$(GRADE22_MAKE) spare-report

grade22-pictures: grade22-src grade22-flow
	$(GRADE22_MAKE) layout-routed LAYOUT_PICTURE=doc/grade22_layout.png
	$(GRADE22_MAKE) layout-floorplan FLOORPLAN_PICTURE=doc/grade22_layout_floorplan.png

# ENDPOINT SLACKS BY REGISTER FAMILY
# Every clk_core endpoint's worst setup slack at SS, grouped by register
# family: from the placed database with placement parasitics
# (FAMILY_STAGE=3_place), or from a routed database with a sign-off run's
# SS parasitics (FAMILY_SPEF).
FAMILY_STAGE ?= 3_place
FAMILY_PNR_DIR ?= $(GRADE22_PNR_DIR)
FAMILY_FLOW_DIR ?= $(GRADE22_FLOW_DIR)
FAMILY_SPEF ?=
FAMILY_BOUND_PS ?= 1000

grade22-families: grade22-src grade22-flow
	@mkdir -p $(FAMILY_PNR_DIR)/reports
	$(GRADE22_MAKE) PNR_DIR=$(FAMILY_PNR_DIR) FLOW_DIR=$(FAMILY_FLOW_DIR) endpoint-families

.PHONY: endpoint-families
endpoint-families:
	$(PNR_ENV) FAMILY_DB=$(PNR_DIR)/$(FAMILY_STAGE).odb FAMILY_SPEF=$(FAMILY_SPEF) FAMILY_BOUND_PS=$(FAMILY_BOUND_PS) \
		FAMILY_FILE=$(PNR_DIR)/reports/families_$(FAMILY_STAGE).tsv \
		$(PNR_EXE) -exit scripts/endpoint_families.tcl > $(PNR_DIR)/logs/families_$(FAMILY_STAGE).log 2>&1 \
		|| (tail -n 20 $(PNR_DIR)/logs/families_$(FAMILY_STAGE).log; exit 1)
	$(PYTHON) scripts/endpoint_families.py $(PNR_DIR)/reports/families_$(FAMILY_STAGE).tsv --clock clk_core \
		> $(PNR_DIR)/reports/families_$(FAMILY_STAGE).rst
	cat $(PNR_DIR)/reports/families_$(FAMILY_STAGE).rst

# POWER BY GROUP
# Release 2.1's from a power run of its own sign-off configuration on its
# final layout, release 2.2's from its sign-off
POWER_RUN_2.1 := $(BUILD)/signoff/release_2_1_power

.PHONY: power-split-2.1 power-split-2.2
power-split-2.1: grade21-layout
	$(SIGNOFF) run $(GRADE21_CONFIG) --only power,parasitics --out $(POWER_RUN_2.1) > $(POWER_SPLIT_DIR).2.1.log 2>&1 \
		|| (tail -n 20 $(POWER_SPLIT_DIR).2.1.log; exit 1)
	@mkdir -p $(POWER_SPLIT_DIR)
	$(PYTHON) scripts/power_split.py $(POWER_RUN_2.1) --csv $(POWER_SPLIT_DIR)/release_2_1.csv

power-split-2.2:
	@mkdir -p $(POWER_SPLIT_DIR)
	$(PYTHON) scripts/power_split.py $(BUILD)/signoff/$(TOP)-grade22 --csv $(POWER_SPLIT_DIR)/release_2_2.csv

# SIGN-OFF
grade22-signoff-function: grade22-src
	$(SIGNOFF) run $(GRADE22_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/grade22_function

grade22-ci-early: grade22-place
	$(SIGNOFF) run $(GRADE22_CONFIG) --early $(GRADE22_PNR_DIR)/3_place.def --out $(BUILD)/signoff/grade22_early

grade22-signoff:
	bash scripts/grade22_steps.sh
