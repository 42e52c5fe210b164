# RELEASE 2.1 (METAL-ONLY ECO ON SPEED GRADE 2.0)
# The grade's routed database with the rounding bias of shift 31 mended by
# spare gates and metal. rtl/, grade/ and the grade's flow stay as they
# are: the RTL fix and the new bench case are patches on the grade's
# sources, and the change to the layout is a stage of its own that starts
# from the grade's final database.
GRADE21_DIR ?= $(BUILD)/grade21
GRADE21_SRC := $(GRADE21_DIR)/src
GRADE21_RTL_PATCH := grade21/rtl.patch
ROUND_CASE_PATCH := eco/round_shift_tb.patch
GRADE21_PATCHES := $(GRADE_RTL_PATCHES) $(GRADE21_RTL_PATCH) $(ROUND_CASE_PATCH)
GRADE21_DESIGN_JSON := $(GRADE21_SRC)/design.json
GRADE21_SYNTH_DIR := $(GRADE21_DIR)/synth
GRADE21_SYNTH_NETLIST := $(GRADE21_SYNTH_DIR)/$(TOP).synth.v
GRADE21_PNR_DIR := $(GRADE21_DIR)/pnr
GRADE21_CONFIG := signoff/$(TOP)_grade21.toml

.PHONY: grade21-src grade21-synth grade21-base-check grade21-layout grade21-bench grade21-bench-reset-x \
	grade21-bench-saturate grade21-eq grade21-check-floorplan grade21-clock-report grade21-vt-mix \
	grade21-worst-paths grade21-scan-shift grade21-views grade21-chip-check grade21-spare-report \
	grade21-pictures grade21-abstract-check grade21-signoff-function grade21-signoff round-case

# SOURCES
grade21-src: $(GRADE21_DESIGN_JSON)

$(GRADE21_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(GRADE21_PATCHES) \
		scripts/source_tree.py FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(GRADE21_DESIGN_JSON): $(GRADE21_SRC).inputs
	$(PYTHON) scripts/source_tree.py --out $(GRADE21_SRC) --period $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) \
		$(GRADE21_PATCHES)

GRADE21_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(GRADE21_DESIGN_JSON)"))["files"] if "/models/" not in f))')

# SYNTHESIS
# The RTL of release 2.1 synthesized on its own. It is what the sign-off
# compares the final netlist with; the layout does not use it.
grade21-synth: grade21-src
	$(MAKE) --no-print-directory $(GRADE21_SYNTH_NETLIST) SYNTH_DIR=$(GRADE21_SYNTH_DIR) \
		SYNTH_SDC=$(GRADE_SDC) RTL_FILES="$(GRADE21_RTL_FILES)"

# BASE LAYOUT
# The ECO starts from the grade's final database, rebuilt from this tree.
# Its sources must equal those of the 2.0 release commit, and its DEF the
# 2.0 release run's.
GRADE_BASE_COMMIT := 4a9f08882ffae968e33bcb64e202a175a56006b1
GRADE_BASE_SOURCES := rtl design.json eco/rtl.patch eco/tb.patch grade constraints/$(TOP)_grade_func.sdc \
	constraints/$(TOP)_shift.sdc flow tools/synth.tcl tools/place_hook.tcl tools/cts_hook.tcl
GRADE_BASE_LAYOUT_SHA256 := grade21/base_layout.sha256

grade21-base-check: grade-layout
	@files=$$(git ls-tree -r --name-only $(GRADE_BASE_COMMIT) -- $(GRADE_BASE_SOURCES) 2>/dev/null); \
	[ -n "$$files" ] || { echo "FAIL: release commit $(GRADE_BASE_COMMIT) is not in this history"; exit 1; }; \
	git diff --quiet $(GRADE_BASE_COMMIT) -- $$files \
		|| { echo "FAIL: the grade's sources differ from release 2.0:"; git diff --stat $(GRADE_BASE_COMMIT) -- $$files; exit 1; }; \
	echo "base: $$(echo $$files | wc -w) sources of the grade equal those of $(GRADE_BASE_COMMIT)"
	cd $(GRADE_PNR_DIR) && sha256sum -c $(abspath $(GRADE_BASE_LAYOUT_SHA256))

# LAYOUT
# Spare gates of the grade's database are wired in by metal and vias, and
# only the changed nets are routed. The grade's final database is read, not
# made, here: grade21-layout builds it first through the grade's rules, so
# that no rule of this file can start the grade's layout with other inputs.
GRADE21_LAYOUT_INPUTS = $(GRADE_PNR_DIR)/6_final.odb $(GRADE_SDC) $(PNR_SHIFT_SDC) $(LIBS) $(FAST_LIBS) \
	$(GRADE_FLOW_DIR)/settings.tcl $(GRADE_FLOW_DIR)/scenes.tcl grade21/metal_eco.tcl grade21/eco_settings.tcl
GRADE21_LAYOUT_ENV = PNR_DIR=$(GRADE_PNR_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) SDC_FUNC=$(GRADE_SDC) \
	SDC_SHIFT=$(PNR_SHIFT_SDC) PNR_LIBS="$(LIBS)" PNR_FAST_LIBS="$(FAST_LIBS)" \
	ECO_START_DB=$(GRADE_PNR_DIR)/6_final.odb ECO_DIR=$(GRADE21_PNR_DIR)

$(GRADE21_PNR_DIR)/layout.inputs: grade21/metal_eco.tcl grade21/eco_settings.tcl FORCE
	$(call inputs_checksum,$(GRADE21_LAYOUT_INPUTS))

$(GRADE21_PNR_DIR)/6_final.odb: $(GRADE21_PNR_DIR)/layout.inputs
	@mkdir -p $(GRADE21_PNR_DIR)/logs
	$(GRADE21_LAYOUT_ENV) $(PNR_EXE) -exit grade21/metal_eco.tcl > $(GRADE21_PNR_DIR)/logs/metal_eco.log 2>&1 \
		|| (tail -n 40 $(GRADE21_PNR_DIR)/logs/metal_eco.log; exit 1)
	grep -E '^eco: ' $(GRADE21_PNR_DIR)/logs/metal_eco.log
	cat $(GRADE21_PNR_DIR)/reports/6_final_timing.rpt

$(GRADE21_PNR_DIR)/6_final.def $(GRADE21_PNR_DIR)/6_final.v $(GRADE21_PNR_DIR)/6_final.spef: $(GRADE21_PNR_DIR)/6_final.odb

$(GRADE21_PNR_DIR)/6_final.gds: $(GRADE21_PNR_DIR)/6_final.odb flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(GRADE21_PNR_DIR)/6_final.def $@ > $(GRADE21_PNR_DIR)/logs/6_final_gds.log 2>&1 \
		|| (tail -n 30 $(GRADE21_PNR_DIR)/logs/6_final_gds.log; rm -f $@; exit 1)
	tail -n 3 $(GRADE21_PNR_DIR)/logs/6_final_gds.log

grade21-layout: grade-layout grade21-src
	$(MAKE) --no-print-directory $(GRADE21_PNR_DIR)/6_final.gds

# Checks of the ECO layout run the grade's rules on the ECO's folder. Only
# FINAL_DIR and the output folders change, so the grade's own targets stay
# up to date in the sub-make.
GRADE21_MAKE = $(GRADE_MAKE) FINAL_DIR=$(GRADE21_PNR_DIR) VIEWS_DIR=$(GRADE21_DIR)/views \
	CHIP_DIR=$(GRADE21_DIR)/chip WORST_PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)-grade21/parasitics

# BENCH
grade21-bench: grade21-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(GRADE21_DESIGN_JSON) BENCH_DIR=$(GRADE21_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

grade21-bench-reset-x: grade21-src
	$(MAKE) --no-print-directory bench-reset-x DESIGN_JSON=$(GRADE21_DESIGN_JSON) BENCH_DIR=$(GRADE21_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

grade21-bench-saturate: grade21-src
	$(MAKE) --no-print-directory bench-saturate DESIGN_JSON=$(GRADE21_DESIGN_JSON) BENCH_DIR=$(GRADE21_DIR)/tb \
		BENCH_PERIOD=$(GRADE_PERIOD_NS)

# THE ROUNDING CASE ON EACH RELEASE
# The case of the test patch on release 1.1, speed grade 2.0 and release
# 2.1. It must pass on 1.1 and 2.1 and fail on 2.0, whose fault it shows.
ROUND_CASE_DIR := $(BUILD)/round_case
ROUND_CASE_RUN := +test=case +case=round_shift

# $(call round_case,RELEASE,PATCHES,PERIOD,EXPECTED) gives the rule of one
# release.
define round_case
.PHONY: round-case-$(1)
round-case-$(1): $(2) scripts/source_tree.py
	$(PYTHON) scripts/source_tree.py --out $(ROUND_CASE_DIR)/$(1)/src $(2)
	$(MAKE) --no-print-directory $(ROUND_CASE_DIR)/$(1)/tb/obj/V$(BENCH_TOP) \
		DESIGN_JSON=$(ROUND_CASE_DIR)/$(1)/src/design.json BENCH_DIR=$(ROUND_CASE_DIR)/$(1)/tb
	@log=$(ROUND_CASE_DIR)/$(1)/round_shift.log; \
	$(ROUND_CASE_DIR)/$(1)/tb/obj/V$(BENCH_TOP) $(ROUND_CASE_RUN) +period_ns=$(3) > $$$$log 2>&1; \
	last=$$$$(grep -v '^- ' $$$$log | grep -v '^$$$$' | tail -n 1); \
	if [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log; then result=pass; else result=fail; fi; \
	echo "release $(1): $$$$result, expected $(4), $$$$(grep -c '^ERROR' $$$$log) error lines in $$$$log"; \
	grep -m 8 '^ERROR' $$$$log; \
	[ $$$$result = $(4) ]
endef

$(eval $(call round_case,1.1,$(ECO_PATCHES) $(ROUND_CASE_PATCH),0.8889,pass))
$(eval $(call round_case,2.0,$(GRADE_RTL_PATCHES) $(ROUND_CASE_PATCH),$(GRADE_PERIOD_NS),fail))
$(eval $(call round_case,2.1,$(GRADE21_PATCHES),$(GRADE_PERIOD_NS),pass))

round-case:
	@failed=0; for release in 1.1 2.0 2.1; do \
		$(MAKE) --no-print-directory round-case-$$release || failed=$$((failed + 1)); \
	done; exit $$failed

# CHECKS OF THE ECO LAYOUT
# Equivalence of the final netlist with the RTL of both patches, guided by
# the stages of release 2.1's own synthesis. With the grade's stages, whose
# first step differs from this RTL at round_bias[30], the search had found
# nothing after 30 minutes; with these it ends in seconds.
grade21-eq: grade21-synth
	$(GRADE21_MAKE) eq-grade21-final EQ_DIR=$(GRADE21_DIR)/eq RTL_FILES="$(GRADE21_RTL_FILES)" \
		SYNTH_DIR=$(GRADE21_SYNTH_DIR)

.PHONY: eq-grade21-final
eq-grade21-final: $(LIBS)
	$(call equivalence,final,$(FINAL_DIR)/6_final.v)

# The floorplan and scan rules on the final database, whose fill the
# placed utilization leaves out
grade21-check-floorplan: grade-place
	CHECK_DB=$(GRADE21_PNR_DIR)/6_final.odb $(GRADE_MAKE) check-floorplan

grade21-clock-report: grade21-src grade-flow
	$(GRADE21_MAKE) clock-report

grade21-vt-mix: grade21-src grade-flow
	$(GRADE21_MAKE) vt-mix

grade21-worst-paths: grade21-src grade-flow
	$(GRADE21_MAKE) worst-paths

grade21-scan-shift: grade21-src grade-flow
	$(GRADE21_MAKE) scan-shift SCAN_DIR=$(GRADE21_DIR)/scan SCAN_NETLIST=$(GRADE21_PNR_DIR)/6_final.v \
		SCAN_DEF=$(GRADE21_PNR_DIR)/6_final.def

grade21-views: grade21-src grade-flow
	$(GRADE21_MAKE) views views-check

grade21-chip-check: grade21-views
	$(GRADE21_MAKE) chip-check

# The ECO touches no pin or cell outline, so its abstract must equal the
# grade's.
grade21-abstract-check: grade21-views grade-views
	cmp $(GRADE_DIR)/views/$(TOP).lef $(GRADE21_DIR)/views/$(TOP).lef \
		&& echo "abstract: $(GRADE21_DIR)/views/$(TOP).lef equals $(GRADE_DIR)/views/$(TOP).lef"

grade21-spare-report: grade21-src grade-flow
	@mkdir -p $(GRADE21_PNR_DIR)/reports
	$(GRADE21_MAKE) spare-report

# The routed layout, and the ECO's corner of it with the changed nets and
# the used spares highlighted
GRADE21_ECO_NETS = eco_bias30_upper_n eco_bias30_lower_n eco_bias30_set eco_bias30_next_n eco_bias30_next \
	_14364_ _14357_ _14335_ _14330_ _14383_
GRADE21_ECO_CELLS = spare_023_nand2 spare_012_nand2 spare_012_nor2 spare_001_nor2 spare_001_inv

grade21-pictures: grade21-src grade-flow
	$(GRADE21_MAKE) layout-routed LAYOUT_PICTURE=doc/grade21_layout.png
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(GRADE21_PNR_DIR) PICTURE=$(GRADE21_PNR_DIR)/eco.png \
		PICTURE_NETS="$(GRADE21_ECO_NETS)" PICTURE_CELLS="$(GRADE21_ECO_CELLS)" PICTURE_AREA="8 3 28 33" \
		$(OPENROAD_EXE) -gui -no_splash -exit scripts/eco_picture.tcl > $(GRADE21_PNR_DIR)/logs/eco_picture.log 2>&1 \
		|| (tail -n 30 $(GRADE21_PNR_DIR)/logs/eco_picture.log; exit 1)
	$(MAGICK) $(GRADE21_PNR_DIR)/eco.png -resize 600x -colors 32 -strip doc/grade21_eco.png

# SIGN-OFF
grade21-signoff-function: grade21-src
	$(SIGNOFF) run $(GRADE21_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/grade21_function

grade21-signoff:
	bash scripts/grade21_steps.sh
