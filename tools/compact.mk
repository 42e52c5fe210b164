# RELEASES 3.0 AND 3.1 (THE COMPACT OUTLINE)
# Release 3.1 is release 3.0 with the reset and regeneration mend, which
# comes with release 1.3's patches. Release 3.0 itself builds at commit 511b967.
# Release 1.2's function, power and clock in the chip's new slot: a 1.5:1
# outline of at most 13,500 um2, long west to east, with release 1.1's pin
# edges and pin order. The RTL, bench patch, cases and constraints are
# release 1.2's; the layout is release 1.2's flow with a patch of its own,
# applied to a copy in $(COMPACT_DIR).
COMPACT_DIR ?= $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(LOWPOWER_PATCHES)
COMPACT_FLOW_PATCH := compact/flow.patch
COMPACT_PIN_TABLE := compact/pins.tcl
COMPACT_DESIGN_JSON := $(COMPACT_SRC)/design.json
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_SYNTH_NETLIST := $(COMPACT_SYNTH_DIR)/$(TOP).synth.v
COMPACT_FLOW_DIR := $(COMPACT_DIR)/flow
COMPACT_PNR_DIR := $(COMPACT_DIR)/pnr
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
# Synthesis aims at the sign-off derate, without the 5% that the other
# releases keep for placement and the tree (tools/synth_compact.tcl)
COMPACT_SYNTH_SCRIPT := tools/synth_compact.tcl

.PHONY: compact-src compact-flow compact-synth compact-floorplan compact-place compact-cts compact-route \
	compact-eco compact-layout compact-bench compact-bench-reset-x compact-bench-saturate compact-eq \
	compact-check-floorplan compact-clock-report compact-vt-mix compact-worst-paths compact-scan-shift \
	compact-views compact-chip-check compact-abstract-check compact-crossing-list compact-spare-report \
	compact-pictures compact-families compact-pin-table compact-area compact-signoff-function \
	compact-ci-early compact-signoff

# SOURCES
# Release 1.2's, from the same patches
compact-src: $(COMPACT_DESIGN_JSON)

$(COMPACT_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(COMPACT_PATCHES) \
		scripts/source_tree.py FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(COMPACT_DESIGN_JSON): $(COMPACT_SRC).inputs
	$(PYTHON) scripts/source_tree.py --out $(COMPACT_SRC) $(COMPACT_PATCHES)

COMPACT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(COMPACT_DESIGN_JSON)"))["files"] if "/models/" not in f))')

# LAYOUT SCRIPTS
# flow/ with release 3.0's patch
compact-flow: $(COMPACT_FLOW_DIR)/.done

$(COMPACT_FLOW_DIR).inputs: $(wildcard flow/*) $(COMPACT_FLOW_PATCH) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(COMPACT_FLOW_DIR)/.done: $(COMPACT_FLOW_DIR).inputs
	rm -rf $(COMPACT_FLOW_DIR)
	mkdir -p $(COMPACT_FLOW_DIR)
	cp flow/* $(COMPACT_FLOW_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(COMPACT_DIR) < $(COMPACT_FLOW_PATCH)
	touch $@

# Every layout rule of tools/pnr.mk and tools/views.mk, on release 3.0's
# netlist, scripts and folders, with release 1.1's constraints
COMPACT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(COMPACT_SYNTH_DIR) PNR_DIR=$(COMPACT_PNR_DIR) \
	FINAL_DIR=$(COMPACT_PNR_DIR) FLOW_DIR=$(COMPACT_FLOW_DIR) \
	VIEWS_DIR=$(COMPACT_DIR)/views CHIP_DIR=$(COMPACT_DIR)/chip \
	WORST_PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)-compact/parasitics \
	SYNTH_SCRIPT=$(COMPACT_SYNTH_SCRIPT) SYNTH_AIM_DERATE= SYNTH_GOAL= \
	CROSSING_DIR=$(COMPACT_DIR) CROSSING_NETLIST=$(COMPACT_SYNTH_NETLIST) RTL_FILES="$(COMPACT_RTL_FILES)"

# SYNTHESIS
compact-synth: compact-src
	$(COMPACT_MAKE) $(COMPACT_SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage rebuilds what it needs, from the synthesis on.
compact-floorplan: compact-synth compact-flow
	$(COMPACT_MAKE) $(COMPACT_PNR_DIR)/2_floorplan.odb

compact-place: compact-floorplan
	$(COMPACT_MAKE) $(COMPACT_PNR_DIR)/3_place.odb

compact-cts: compact-place
	$(COMPACT_MAKE) $(COMPACT_PNR_DIR)/4_cts.odb

compact-route: compact-cts
	$(COMPACT_MAKE) $(COMPACT_PNR_DIR)/5_route.odb

compact-eco: compact-route
	$(COMPACT_MAKE) $(COMPACT_PNR_DIR)/5_eco.odb

compact-layout: compact-eco
	$(COMPACT_MAKE) $(COMPACT_PNR_DIR)/6_final.gds

# BENCH
compact-bench: compact-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(COMPACT_DESIGN_JSON) BENCH_DIR=$(COMPACT_DIR)/tb

compact-bench-reset-x: compact-src
	$(MAKE) --no-print-directory bench-reset-x DESIGN_JSON=$(COMPACT_DESIGN_JSON) BENCH_DIR=$(COMPACT_DIR)/tb

compact-bench-saturate: compact-src
	$(MAKE) --no-print-directory bench-saturate DESIGN_JSON=$(COMPACT_DESIGN_JSON) BENCH_DIR=$(COMPACT_DIR)/tb

# CHECKS OF THE LAYOUT
# Equivalence of the final netlist with release 1.2's RTL, guided by
# release 3.0's own synthesis stages
compact-eq: compact-src
	$(COMPACT_MAKE) eq-compact-final EQ_DIR=$(COMPACT_DIR)/eq

# Equivalence of release 3.0's synthesized netlist with release 1.2's RTL
compact-eq-synth: compact-synth
	$(COMPACT_MAKE) eq-synth EQ_DIR=$(COMPACT_DIR)/eq

.PHONY: eq-compact-final compact-eq-synth
eq-compact-final: $(LIBS)
	$(call equivalence,final,$(PNR_DIR)/6_final.v)

compact-check-floorplan: compact-place
	$(COMPACT_MAKE) check-floorplan

compact-clock-report: compact-src compact-flow
	$(COMPACT_MAKE) clock-report

compact-vt-mix: compact-src compact-flow
	$(COMPACT_MAKE) vt-mix

compact-worst-paths: compact-src compact-flow
	$(COMPACT_MAKE) worst-paths

compact-scan-shift: compact-src compact-flow
	$(COMPACT_MAKE) scan-shift SCAN_DIR=$(COMPACT_DIR)/scan SCAN_NETLIST=$(COMPACT_PNR_DIR)/6_final.v \
		SCAN_DEF=$(COMPACT_PNR_DIR)/6_final.def

compact-views: compact-src compact-flow
	$(COMPACT_MAKE) views views-check

compact-chip-check: compact-views
	$(COMPACT_MAKE) chip-check

# Release 3.0's pins, written from its final DEF as place_pin commands. The
# table is committed; this rule writes it again and fails if it differs.
compact-pin-table: compact-layout
	$(PYTHON) scripts/pin_table.py $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_DIR)/pins.tcl \
		--source "release 3.0's final DEF" --target compact-pin-table
	diff $(COMPACT_PIN_TABLE) $(COMPACT_DIR)/pins.tcl && echo "pin table: $(COMPACT_PIN_TABLE) equals release 3.0's pins"

# The pin table by edge for the integration notes, written from the
# committed table; the check writes it again and compares.
COMPACT_PIN_DOC := doc/compact_pins.rst
COMPACT_PIN_DOC_ARGS = $(COMPACT_PIN_TABLE) --die 142.344 94.770 --title "Release 3.0 pin table"

.PHONY: compact-pin-doc compact-pin-doc-check
compact-pin-doc:
	$(PYTHON) scripts/pin_table_doc.py $(COMPACT_PIN_DOC_ARGS) > $(COMPACT_PIN_DOC)

compact-pin-doc-check:
	@mkdir -p $(COMPACT_DIR)
	$(PYTHON) scripts/pin_table_doc.py $(COMPACT_PIN_DOC_ARGS) > $(COMPACT_DIR)/compact_pins.rst
	diff $(COMPACT_PIN_DOC) $(COMPACT_DIR)/compact_pins.rst && echo "pin table by edge: $(COMPACT_PIN_DOC) equals its generator's output"

# Release 3.0's outline and pins are its own: its abstract must give the
# die of its settings and the pins of its committed pin table.
compact-abstract-check: compact-views
	$(PYTHON) scripts/pin_table_check.py $(COMPACT_DIR)/views/$(TOP).lef $(COMPACT_PIN_TABLE) \
		--die 142.344 94.770

compact-crossing-list: compact-synth
	$(COMPACT_MAKE) crossing-list

compact-spare-report: compact-src compact-flow
	@mkdir -p $(COMPACT_PNR_DIR)/reports
	$(COMPACT_MAKE) spare-report

compact-pictures: compact-src compact-flow
	$(COMPACT_MAKE) layout-routed LAYOUT_PICTURE=doc/compact_layout.png
	$(COMPACT_MAKE) layout-floorplan FLOORPLAN_PICTURE=doc/compact_layout_floorplan.png

# ENDPOINT SLACKS BY REGISTER FAMILY (tools/grade22.mk), on release 3.0
compact-families: compact-src compact-flow
	@mkdir -p $(COMPACT_PNR_DIR)/reports
	$(COMPACT_MAKE) PNR_DIR=$(COMPACT_PNR_DIR) FLOW_DIR=$(COMPACT_FLOW_DIR) endpoint-families

# AREA BY KIND
# Cell area by kind at every stage of a layout's DEFs (scripts/area_by_kind.py)
AREA_LEFS = $(addprefix --lef ,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(foreach m,$(SRAMS),--macro-lef $(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
area_stages = $(foreach s,2_floorplan 3_place 4_cts 5_route 6_final,$(if $(wildcard $(1)/$(s).def),--stage $(s)=$(1)/$(s).def))

compact-area:
	$(PYTHON) scripts/area_by_kind.py $(AREA_LEFS) --core 12484.2 $(call area_stages,$(COMPACT_PNR_DIR)) \
		> $(COMPACT_PNR_DIR)/reports/area_by_kind.rst
	cat $(COMPACT_PNR_DIR)/reports/area_by_kind.rst

# One DEF alone (AREA_DEF), for the bad inputs
.PHONY: compact-area-of
compact-area-of:
	$(PYTHON) scripts/area_by_kind.py $(AREA_LEFS) --core 12484.2 --stage final=$(AREA_DEF)

# The same table for release 1.2's layout, the before column (core 14,371 um2)
.PHONY: lowpower-area
lowpower-area:
	$(PYTHON) scripts/area_by_kind.py $(AREA_LEFS) --core 14371.2 $(call area_stages,$(LOWPOWER_PNR_DIR))

# CONGESTION
# Global route of a stage with congestion allowed, to judge an attempt
# before routing it (PROBE_STAGE: 3_place or 4_cts): laypnr gives the
# overflow as the route stage would see it, and OpenROAD the map, drawn by
# scripts/congestion_map.py into the stage's folder.
PROBE_STAGE ?= 3_place
PROBE_THREADS ?= 4

.PHONY: compact-congestion
compact-congestion: compact-flow
	$(PNR_ENV) FLOW_DIR=$(COMPACT_FLOW_DIR) PROBE_DB=$(COMPACT_PNR_DIR)/$(PROBE_STAGE).odb \
		PROBE_REPORT=$(COMPACT_PNR_DIR)/reports/probe_$(PROBE_STAGE).rpt PROBE_THREADS=$(PROBE_THREADS) \
		$(PNR_EXE) -exit scripts/congestion_probe.tcl > $(COMPACT_PNR_DIR)/logs/probe_$(PROBE_STAGE).log 2>&1 \
		|| (tail -n 20 $(COMPACT_PNR_DIR)/logs/probe_$(PROBE_STAGE).log; exit 1)
	grep -E 'GRT-(9038|9011|0018)' $(COMPACT_PNR_DIR)/logs/probe_$(PROBE_STAGE).log
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(COMPACT_FLOW_DIR) MAP_DEF=$(COMPACT_PNR_DIR)/$(PROBE_STAGE).def \
		MAP_CSV=$(abspath $(COMPACT_PNR_DIR))/congestion_$(PROBE_STAGE).csv MAP_THREADS=$(PROBE_THREADS) \
		$(OPENROAD_EXE) -gui scripts/congestion_map.tcl > $(COMPACT_PNR_DIR)/logs/congestion_$(PROBE_STAGE).log 2>&1 \
		|| (tail -n 20 $(COMPACT_PNR_DIR)/logs/congestion_$(PROBE_STAGE).log; exit 1)
	$(PYTHON) scripts/congestion_map.py $(COMPACT_PNR_DIR)/congestion_$(PROBE_STAGE).csv \
		$(COMPACT_PNR_DIR)/$(PROBE_STAGE).def $(COMPACT_PNR_DIR)/congestion_$(PROBE_STAGE).png

# POWER BY GROUP
.PHONY: power-split-3.0
power-split-3.0:
	@mkdir -p $(POWER_SPLIT_DIR)
	$(PYTHON) scripts/power_split.py $(BUILD)/signoff/$(TOP)-compact --csv $(POWER_SPLIT_DIR)/release_3_0.csv

# BAD INPUTS
# Release 3.0's floorplan with the averager pair stacked over the shape SRAM
# (STACKED_DIR): floorplan and placement, then the floorplan check on them.
STACKED_DIR ?= $(BUILD)/faults/compact/stacked

.PHONY: compact-stacked-floorplan compact-checks-bad
compact-stacked-floorplan: compact-synth compact-flow
	rm -rf $(STACKED_DIR)
	mkdir -p $(STACKED_DIR)/flow
	cp $(COMPACT_FLOW_DIR)/* $(STACKED_DIR)/flow/
	echo "set floorplan_averagers_beside_shape 0" >> $(STACKED_DIR)/flow/settings.tcl
	$(COMPACT_MAKE) PNR_DIR=$(STACKED_DIR)/pnr FLOW_DIR=$(STACKED_DIR)/flow check-floorplan

compact-checks-bad:
	POWER_RUN=$(BUILD)/signoff/$(TOP)-compact LEF=$(COMPACT_DIR)/views/$(TOP).lef PINS=$(COMPACT_PIN_TABLE) \
		DEF=$(COMPACT_PNR_DIR)/6_final.def BAD_DIR=$(BUILD)/faults/compact PYTHON=$(PYTHON) \
		bash scripts/compact_bad_inputs.sh

# SIGN-OFF
compact-signoff-function: compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/compact_function

compact-ci-early: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_PNR_DIR)/3_place.def --out $(BUILD)/signoff/compact_early

compact-signoff:
	bash scripts/compact_steps.sh
