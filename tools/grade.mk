# SPEED GRADE 2.0 (CLK_CORE 1.2288 GHZ)
# A new layout of release 1.1's function at an 813.8 ps core period, in the
# outline and pins of release 1.1. rtl/, tb/ and flow/ stay those of the
# releases before it: the grade's changes are patches, applied to copies in
# $(GRADE_DIR), after the ECO's patches for the RTL and bench.
GRADE_DIR ?= $(BUILD)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_RTL_PATCHES := $(ECO_PATCHES) grade/rtl.patch
GRADE_FLOW_PATCH := grade/flow.patch
GRADE_PERIOD_NS := 0.8138
GRADE_PERIOD_PS := 813.8
GRADE_SDC := constraints/$(TOP)_grade_func.sdc
GRADE_CHIP_SDC := constraints/$(TOP)_grade_chip.sdc
GRADE_DESIGN_JSON := $(GRADE_SRC)/design.json
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).synth.v
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_PNR_DIR := $(GRADE_DIR)/pnr
GRADE_CONFIG := signoff/$(TOP)_grade.toml

.PHONY: grade-src grade-flow grade-synth grade-floorplan grade-place grade-cts grade-route \
	grade-eco grade-layout grade-bench grade-bench-reset-x grade-bench-saturate grade-eq \
	grade-check-floorplan grade-clock-report grade-vt-mix grade-worst-paths grade-scan-shift \
	grade-views grade-chip-check grade-crossing-list grade-spare-report grade-pictures \
	grade-signoff-function grade-ci-early grade-signoff

# SOURCES
# The design description names the copies, the grade's period and its
# constraints, so that the bench runs at +period_ns=0.8138.
grade-src: $(GRADE_DESIGN_JSON)

$(GRADE_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(GRADE_RTL_PATCHES) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(GRADE_DESIGN_JSON): $(GRADE_SRC).inputs
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_RTL_PATCHES); do \
		[ -s $$patch ] || continue; \
		patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
		src, period, sdc = sys.argv[1:4]; d = json.load(open(src + "/design.json")); \
		local = lambda f: src + "/" + f if f.startswith(("rtl/", "tb/")) else f; \
		d["files"] = [local(f) for f in d["files"]]; \
		d["bench"]["files"] = [local(f) for f in d["bench"]["files"]]; \
		core = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; \
		core["period_ns"] = core["target_ns"] = float(period); \
		d["flow"]["sdc"] = [sdc]; \
		json.dump(d, open(src + "/design.json", "w"), indent=2)' $(GRADE_SRC) $(GRADE_PERIOD_NS) $(GRADE_SDC)

GRADE_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(GRADE_DESIGN_JSON)"))["files"] if "/models/" not in f))')

# LAYOUT SCRIPTS
# flow/ with the grade's patch
grade-flow: $(GRADE_FLOW_DIR)/.done

$(GRADE_FLOW_DIR).inputs: $(wildcard flow/*) $(GRADE_FLOW_PATCH) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(GRADE_FLOW_DIR)/.done: $(GRADE_FLOW_DIR).inputs
	rm -rf $(GRADE_FLOW_DIR)
	mkdir -p $(GRADE_FLOW_DIR)
	cp flow/* $(GRADE_FLOW_DIR)/
	[ ! -s $(GRADE_FLOW_PATCH) ] || patch -p1 --no-backup-if-mismatch -d $(GRADE_DIR) < $(GRADE_FLOW_PATCH)
	touch $@

# Every layout rule of tools/pnr.mk and tools/views.mk, on the grade's
# netlist, constraints, scripts and folders
GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) PNR_DIR=$(GRADE_PNR_DIR) \
	FINAL_DIR=$(GRADE_PNR_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) PNR_SDC=$(GRADE_SDC) SYNTH_SDC=$(GRADE_SDC) \
	VIEWS_DIR=$(GRADE_DIR)/views CHIP_DIR=$(GRADE_DIR)/chip CHIP_SIDE_SOURCE=$(GRADE_CHIP_SDC) \
	CHIP_CORE_PERIOD=$(GRADE_PERIOD_PS) WORST_PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)-grade/parasitics \
	CROSSING_DIR=$(GRADE_DIR) CROSSING_NETLIST=$(GRADE_SYNTH_NETLIST) RTL_FILES="$(GRADE_RTL_FILES)"

# The file list comes from the grade's design description, so every target
# that makes the sub-make needs the sources first: with the release's list
# the synthesis would be redone on the release's RTL.

# SYNTHESIS
grade-synth: grade-src
	$(GRADE_MAKE) $(GRADE_SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage rebuilds what it needs, from the synthesis on.
grade-floorplan: grade-synth grade-flow
	$(GRADE_MAKE) $(GRADE_PNR_DIR)/2_floorplan.odb

grade-place: grade-floorplan
	$(GRADE_MAKE) $(GRADE_PNR_DIR)/3_place.odb

grade-cts: grade-place
	$(GRADE_MAKE) $(GRADE_PNR_DIR)/4_cts.odb

grade-route: grade-cts
	$(GRADE_MAKE) $(GRADE_PNR_DIR)/5_route.odb

grade-eco: grade-route
	$(GRADE_MAKE) $(GRADE_PNR_DIR)/5_eco.odb

grade-layout: grade-eco
	$(GRADE_MAKE) $(GRADE_PNR_DIR)/6_final.gds

# BENCH
grade-bench: grade-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(GRADE_DESIGN_JSON) BENCH_DIR=$(GRADE_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

grade-bench-reset-x: grade-src
	$(MAKE) --no-print-directory bench-reset-x DESIGN_JSON=$(GRADE_DESIGN_JSON) BENCH_DIR=$(GRADE_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

grade-bench-saturate: grade-src
	$(MAKE) --no-print-directory bench-saturate DESIGN_JSON=$(GRADE_DESIGN_JSON) BENCH_DIR=$(GRADE_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

# CHECKS OF THE GRADE'S LAYOUT
# Equivalence of the final netlist with the grade's RTL, guided by the
# grade's synthesis stages
grade-eq: grade-src
	$(GRADE_MAKE) eq-grade-final EQ_DIR=$(GRADE_DIR)/eq

.PHONY: eq-grade-final
eq-grade-final: $(LIBS)
	$(call equivalence,final,$(PNR_DIR)/6_final.v)

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan

grade-clock-report: grade-src grade-flow
	$(GRADE_MAKE) clock-report

grade-vt-mix: grade-src grade-flow
	$(GRADE_MAKE) vt-mix

grade-worst-paths: grade-src grade-flow
	$(GRADE_MAKE) worst-paths

grade-scan-shift: grade-src grade-flow
	$(GRADE_MAKE) scan-shift SCAN_DIR=$(GRADE_DIR)/scan SCAN_NETLIST=$(GRADE_PNR_DIR)/6_final.v \
		SCAN_DEF=$(GRADE_PNR_DIR)/6_final.def

grade-views: grade-src grade-flow
	$(GRADE_MAKE) views views-check

grade-chip-check: grade-views
	$(GRADE_MAKE) chip-check

grade-crossing-list: grade-synth
	$(GRADE_MAKE) crossing-list

# Pictures of the grade's routed and floorplanned layout, beside release
# 1.1's in doc/
grade-pictures: grade-src grade-flow
	$(GRADE_MAKE) layout-routed LAYOUT_PICTURE=doc/grade_layout.png
	$(GRADE_MAKE) layout-floorplan FLOORPLAN_PICTURE=doc/grade_layout_floorplan.png

# SPARE CELLS
# Count by kind, and the largest distance from any point of the core to the
# nearest spare of each kind, on the final DEF
grade-spare-report: grade-src grade-flow
	@mkdir -p $(GRADE_PNR_DIR)/reports
	$(GRADE_MAKE) spare-report

# SIGN-OFF
grade-signoff-function: grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/grade_function

grade-ci-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_PNR_DIR)/3_place.def --out $(BUILD)/signoff/grade_early

grade-signoff:
	bash scripts/grade_steps.sh
