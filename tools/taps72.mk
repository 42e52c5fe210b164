# RELEASES 4.0 AND 4.1 (NINE SLICES, 72 TAPS)
# Release 4.1 is release 4.0 with the reset and regeneration mend, which
# comes with release 1.3's patches. Release 4.0 itself builds at commit 32d7c0a.
# Release 1.2's function with nine slices and the shape memory in a
# fakeram_256x128, in a 1.5:1 outline of its own at 54% starting utilization,
# with release 1.1's pin edges and pin order. The RTL and bench are release
# 1.2's with patches of their own, and the layout is release 1.1's flow with
# taps72/flow.patch, applied to copies in $(TAPS72_DIR).
TAPS72_DIR ?= $(BUILD)/taps72
TAPS72_SRC := $(TAPS72_DIR)/src
TAPS72_SLICES := 9
TAPS72_SRAMS := fakeram7_64x21 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
TAPS72_RTL_PATCH := taps72/rtl.patch
TAPS72_TB_PATCH := taps72/tb.patch
TAPS72_PATCHES := $(LOWPOWER_PATCHES) $(TAPS72_RTL_PATCH) $(wildcard $(TAPS72_TB_PATCH))
TAPS72_FLOW_PATCH := taps72/flow.patch
TAPS72_DESIGN_JSON := $(TAPS72_SRC)/design.json
TAPS72_SYNTH_DIR := $(TAPS72_DIR)/synth
TAPS72_SYNTH_NETLIST := $(TAPS72_SYNTH_DIR)/$(TOP).synth.v
TAPS72_FLOW_DIR := $(TAPS72_DIR)/flow
TAPS72_PNR_DIR := $(TAPS72_DIR)/pnr
TAPS72_CONFIG := signoff/$(TOP)_taps72.toml
TAPS72_CASES := taps72/cases

.PHONY: taps72-src taps72-flow taps72-synth taps72-eq-synth taps72-floorplan taps72-place taps72-cts \
	taps72-route taps72-eco taps72-layout taps72-bench taps72-bench-reset-x taps72-bench-saturate \
	taps72-eq taps72-check-floorplan taps72-clock-report taps72-vt-mix taps72-worst-paths \
	taps72-scan-shift taps72-views taps72-chip-check taps72-crossing-list taps72-spare-report \
	taps72-pictures taps72-families taps72-cases-check taps72-signoff-function taps72-ci-early \
	taps72-signoff

# SOURCES
taps72-src: $(TAPS72_DESIGN_JSON)

$(TAPS72_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(TAPS72_PATCHES) \
		scripts/source_tree.py FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(TAPS72_DESIGN_JSON): $(TAPS72_SRC).inputs
	$(PYTHON) scripts/source_tree.py --out $(TAPS72_SRC) $(TAPS72_PATCHES)

TAPS72_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(TAPS72_DESIGN_JSON)"))["files"] if "/models/" not in f))')

# LAYOUT SCRIPTS
# flow/ with release 4.0's patch
taps72-flow: $(TAPS72_FLOW_DIR)/.done

$(TAPS72_FLOW_DIR).inputs: $(wildcard flow/*) $(TAPS72_FLOW_PATCH) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(TAPS72_FLOW_DIR)/.done: $(TAPS72_FLOW_DIR).inputs
	rm -rf $(TAPS72_FLOW_DIR)
	mkdir -p $(TAPS72_FLOW_DIR)
	cp flow/* $(TAPS72_FLOW_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(TAPS72_DIR) < $(TAPS72_FLOW_PATCH)
	touch $@

# Every layout rule of tools/pnr.mk and tools/views.mk, on release 4.0's
# netlist, scripts, folders, slice count and SRAMs, with release 1.1's
# constraints
TAPS72_MAKE = $(MAKE) --no-print-directory SLICES=$(TAPS72_SLICES) SRAMS="$(TAPS72_SRAMS)" \
	SYNTH_DIR=$(TAPS72_SYNTH_DIR) PNR_DIR=$(TAPS72_PNR_DIR) \
	FINAL_DIR=$(TAPS72_PNR_DIR) FLOW_DIR=$(TAPS72_FLOW_DIR) \
	VIEWS_DIR=$(TAPS72_DIR)/views CHIP_DIR=$(TAPS72_DIR)/chip \
	WORST_PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)-taps72/parasitics \
	CROSSING_DIR=$(TAPS72_DIR) CROSSING_NETLIST=$(TAPS72_SYNTH_NETLIST) RTL_FILES="$(TAPS72_RTL_FILES)"

# SYNTHESIS
taps72-synth: taps72-src
	$(TAPS72_MAKE) $(TAPS72_SYNTH_NETLIST)

# Equivalence of release 4.0's synthesized netlist with its RTL
taps72-eq-synth: taps72-synth
	$(TAPS72_MAKE) eq-synth EQ_DIR=$(TAPS72_DIR)/eq

# LAYOUT STAGES
# Each stage rebuilds what it needs, from the synthesis on.
taps72-floorplan: taps72-synth taps72-flow
	$(TAPS72_MAKE) $(TAPS72_PNR_DIR)/2_floorplan.odb

taps72-place: taps72-floorplan
	$(TAPS72_MAKE) $(TAPS72_PNR_DIR)/3_place.odb

taps72-cts: taps72-place
	$(TAPS72_MAKE) $(TAPS72_PNR_DIR)/4_cts.odb

taps72-route: taps72-cts
	$(TAPS72_MAKE) $(TAPS72_PNR_DIR)/5_route.odb

taps72-eco: taps72-route
	$(TAPS72_MAKE) $(TAPS72_PNR_DIR)/5_eco.odb

taps72-layout: taps72-eco
	$(TAPS72_MAKE) $(TAPS72_PNR_DIR)/6_final.gds

# BENCH
# The SRAM models come from release 4.0's tree, which holds the 256x128's.
TAPS72_BENCH = $(MAKE) --no-print-directory DESIGN_JSON=$(TAPS72_DESIGN_JSON) BENCH_DIR=$(TAPS72_DIR)/tb \
	BENCH_RTL="$(TAPS72_RTL_FILES) $(wildcard $(TAPS72_SRC)/rtl/models/*.v)"

taps72-bench: taps72-src
	$(TAPS72_BENCH) bench

taps72-bench-reset-x: taps72-src
	$(TAPS72_BENCH) bench-reset-x

taps72-bench-saturate: taps72-src
	$(TAPS72_BENCH) bench-saturate

# LATENCY TRACE
# The workload's worst output traced register by register from a wave file,
# on release 4.0, on release 1.2, and on release 1.2 with a quarter of its
# pairs moved to the closest spacing of 8 cycles (run B2). Each trace must
# give the latency that the bench prints.
LATENCY_DIR := $(TAPS72_DIR)/latency
LOWPOWER_BENCH = $(MAKE) --no-print-directory DESIGN_JSON=$(LOWPOWER_DESIGN_JSON) BENCH_DIR=$(LOWPOWER_DIR)/tb

# $(call latency_trace,WAVE,SLICES,LATENCY,REPORT)
latency_trace = $(PYTHON) scripts/latency_trace.py $(1) --slices $(2) --expect $(3) > $(4); \
	status=$$?; cat $(4); exit $$status

.PHONY: taps72-latency-trace taps72-latency-trace-bad
taps72-latency-trace: taps72-src lowpower-src
	@mkdir -p $(LATENCY_DIR)
	$(TAPS72_BENCH) bench-wave WAVE_NAME=workload
	$(call latency_trace,$(TAPS72_DIR)/tb/wave/workload.vcd,9,28,$(LATENCY_DIR)/release_4_0.txt)
	$(LOWPOWER_BENCH) bench-wave WAVE_NAME=workload
	$(call latency_trace,$(LOWPOWER_DIR)/tb/wave/workload.vcd,8,25,$(LATENCY_DIR)/release_1_2.txt)
	$(PYTHON) scripts/closest_pairs_case.py tests/cases/workload $(LATENCY_DIR)/closest/workload
	$(LOWPOWER_BENCH) bench-wave WAVE_NAME=closest WAVE_RUN="+test=case +case=workload +casedir=$(LATENCY_DIR)/closest"
	$(call latency_trace,$(LOWPOWER_DIR)/tb/wave/closest.vcd,8,26,$(LATENCY_DIR)/release_1_2_closest.txt)

# Each bad input must fail with its line: a latency that the wave file does
# not show, release 1.2's wave file read for nine slices, and a wave file
# cut short inside its definitions.
taps72-latency-trace-bad:
	@mkdir -p $(LATENCY_DIR)/bad
	! $(PYTHON) scripts/latency_trace.py $(TAPS72_DIR)/tb/wave/workload.vcd --slices 9 --expect 27 \
		> $(LATENCY_DIR)/bad/expect.log
	grep '^FAIL: worst latency 28 in the wave file, the bench printed 27' $(LATENCY_DIR)/bad/expect.log
	! $(PYTHON) scripts/latency_trace.py $(LOWPOWER_DIR)/tb/wave/workload.vcd --slices 9 > $(LATENCY_DIR)/bad/slices.log
	grep '^FAIL: the wave file has no signal myna_gbf_tb.dut.g_slice\[8\]' $(LATENCY_DIR)/bad/slices.log
	head -n 2000 $(TAPS72_DIR)/tb/wave/workload.vcd > $(LATENCY_DIR)/bad/cut.vcd
	! $(PYTHON) scripts/latency_trace.py $(LATENCY_DIR)/bad/cut.vcd --slices 9 > $(LATENCY_DIR)/bad/cut.log
	grep '^FAIL: the wave file ends before its definitions' $(LATENCY_DIR)/bad/cut.log

# CASES
# The nine-slice cases, written again by the model's generator and compared
taps72-cases-check:
	$(PYTHON) model/gen_cases.py --slices $(TAPS72_SLICES) --cases $(TAPS72_CASES) --check

# CHECKS OF THE LAYOUT
# Equivalence of the final netlist with release 4.0's RTL, guided by its
# own synthesis stages
taps72-eq: taps72-src
	$(TAPS72_MAKE) eq-taps72-final EQ_DIR=$(TAPS72_DIR)/eq

.PHONY: eq-taps72-final
eq-taps72-final: $(LIBS)
	$(call equivalence,final,$(PNR_DIR)/6_final.v)

taps72-check-floorplan: taps72-place
	$(TAPS72_MAKE) check-floorplan

taps72-clock-report: taps72-src taps72-flow
	$(TAPS72_MAKE) clock-report

taps72-vt-mix: taps72-src taps72-flow
	$(TAPS72_MAKE) vt-mix

taps72-worst-paths: taps72-src taps72-flow
	$(TAPS72_MAKE) worst-paths

# The SRAM models come from release 4.0's tree, which holds the 256x128's.
taps72-scan-shift: taps72-src taps72-flow
	$(TAPS72_MAKE) scan-shift SCAN_DIR=$(TAPS72_DIR)/scan SCAN_NETLIST=$(TAPS72_PNR_DIR)/6_final.v \
		SCAN_DEF=$(TAPS72_PNR_DIR)/6_final.def SRAM_MODELS="$(wildcard $(TAPS72_SRC)/rtl/models/*.v)"

taps72-views: taps72-src taps72-flow
	$(TAPS72_MAKE) views views-check

taps72-chip-check: taps72-views
	$(TAPS72_MAKE) chip-check

taps72-crossing-list: taps72-synth
	$(TAPS72_MAKE) crossing-list

taps72-spare-report: taps72-src taps72-flow
	@mkdir -p $(TAPS72_PNR_DIR)/reports
	$(TAPS72_MAKE) spare-report

taps72-pictures: taps72-src taps72-flow
	$(TAPS72_MAKE) layout-routed LAYOUT_PICTURE=doc/taps72_layout.png
	$(TAPS72_MAKE) layout-floorplan FLOORPLAN_PICTURE=doc/taps72_layout_floorplan.png

# ENDPOINT SLACKS BY REGISTER FAMILY (tools/grade22.mk), on release 4.0
taps72-families: taps72-src taps72-flow
	@mkdir -p $(TAPS72_PNR_DIR)/reports
	$(TAPS72_MAKE) endpoint-families

# SIGN-OFF
taps72-signoff-function: taps72-src
	$(SIGNOFF) run $(TAPS72_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/taps72_function

taps72-ci-early: taps72-place
	$(SIGNOFF) run $(TAPS72_CONFIG) --early $(TAPS72_PNR_DIR)/3_place.def --out $(BUILD)/signoff/taps72_early

# CONGESTION
# Global route of a stage with congestion allowed, as for release 3.0
# (tools/compact.mk): the overflow as laypnr's route stage would see it, and
# OpenROAD's map drawn into the stage's folder
.PHONY: taps72-congestion
taps72-congestion: taps72-flow
	@mkdir -p $(TAPS72_PNR_DIR)/reports $(TAPS72_PNR_DIR)/logs
	$(PNR_ENV) FLOW_DIR=$(TAPS72_FLOW_DIR) PROBE_DB=$(TAPS72_PNR_DIR)/$(PROBE_STAGE).odb \
		PROBE_REPORT=$(TAPS72_PNR_DIR)/reports/probe_$(PROBE_STAGE).rpt PROBE_THREADS=$(PROBE_THREADS) \
		$(PNR_EXE) -exit scripts/congestion_probe.tcl > $(TAPS72_PNR_DIR)/logs/probe_$(PROBE_STAGE).log 2>&1 \
		|| (tail -n 20 $(TAPS72_PNR_DIR)/logs/probe_$(PROBE_STAGE).log; exit 1)
	grep -E 'GRT-(9038|9011|0018)' $(TAPS72_PNR_DIR)/logs/probe_$(PROBE_STAGE).log
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(TAPS72_FLOW_DIR) MAP_DEF=$(TAPS72_PNR_DIR)/$(PROBE_STAGE).def \
		MAP_CSV=$(abspath $(TAPS72_PNR_DIR))/congestion_$(PROBE_STAGE).csv MAP_THREADS=$(PROBE_THREADS) \
		$(OPENROAD_EXE) -gui scripts/congestion_map.tcl > $(TAPS72_PNR_DIR)/logs/congestion_$(PROBE_STAGE).log 2>&1 \
		|| (tail -n 20 $(TAPS72_PNR_DIR)/logs/congestion_$(PROBE_STAGE).log; exit 1)
	$(PYTHON) scripts/congestion_map.py $(TAPS72_PNR_DIR)/congestion_$(PROBE_STAGE).csv \
		$(TAPS72_PNR_DIR)/$(PROBE_STAGE).def $(TAPS72_PNR_DIR)/congestion_$(PROBE_STAGE).png

# Placement picture, for judging an attempt
.PHONY: taps72-placed-picture
taps72-placed-picture:
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(TAPS72_PNR_DIR) $(OPENROAD_EXE) -exit scripts/layout_picture.tcl \
		> $(TAPS72_PNR_DIR)/logs/placed_picture.log 2>&1 || (tail -n 30 $(TAPS72_PNR_DIR)/logs/placed_picture.log; exit 1)
	@echo "picture: $(TAPS72_PNR_DIR)/3_place.png"

# TRIAL CLOCK TREE
# Skew and insertion of the tree stage's database before it is routed, on
# the global routes of every net, one session for each corner and mode.
# Every session runs, and any miss fails.
.PHONY: taps72-trial-clock-report trial-clock-report
taps72-trial-clock-report: taps72-cts
	$(TAPS72_MAKE) trial-clock-report

trial-clock-report:
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@status=0; for corner in slow fast; do for mode in func shift; do \
		libs="$(LIBS)"; if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; fi; \
		report=$(PNR_DIR)/reports/trial_clock_$${corner}_$${mode}.rpt; rm -f $$report; \
		$(PNR_ENV) PNR_LIBS="$$libs" CLOCK_REPORT_DB=$(PNR_DIR)/4_cts.odb CLOCK_REPORT_GLOBAL_ROUTE=1 \
			CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_FILE=$$report \
			$(PNR_EXE) -exit scripts/clock_report.tcl > $(PNR_DIR)/logs/trial_clock_$${corner}_$${mode}.log 2>&1 \
			|| status=1; \
		cat $$report || { tail -n 20 $(PNR_DIR)/logs/trial_clock_$${corner}_$${mode}.log; status=1; }; \
	done; done; exit $$status

# BAD INPUTS
# Release 4.0's floorplan with one setting changed, in a folder of its own
# under TAPS72_BAD_DIR: floorplan, placement and the floorplan check, which
# must fail with the line given. $(call taps72_bad_floorplan,NAME,SETTING,LINE)
TAPS72_BAD_DIR ?= $(BUILD)/faults/taps72

define taps72_bad_floorplan
	rm -rf $(TAPS72_BAD_DIR)/$(1)
	mkdir -p $(TAPS72_BAD_DIR)/$(1)/flow
	cp $(TAPS72_FLOW_DIR)/* $(TAPS72_BAD_DIR)/$(1)/flow/
	printf '%s\n' $(2) >> $(TAPS72_BAD_DIR)/$(1)/flow/settings.tcl
	if $(TAPS72_MAKE) PNR_DIR=$(TAPS72_BAD_DIR)/$(1)/pnr FLOW_DIR=$(TAPS72_BAD_DIR)/$(1)/flow check-floorplan \
		> $(TAPS72_BAD_DIR)/$(1)/check.log 2>&1; then echo "$(1): the floorplan check passed"; exit 1; fi
	grep -E '^FAIL' $(TAPS72_BAD_DIR)/$(1)/check.log
	grep -qE '$(3)' $(TAPS72_BAD_DIR)/$(1)/check.log || { echo "$(1): no line matches '$(3)'"; exit 1; }
	@echo "$(1): the floorplan check failed as it must"
endef

.PHONY: taps72-narrow-columns taps72-closed-channel taps72-typed-outline taps72-counts-bad taps72-checks-bad

# The register strip 10.8 um wider, so that the slice columns fall under
# their least pitch
taps72-narrow-columns: taps72-synth taps72-flow
	$(call taps72_bad_floorplan,narrow_columns,'set shape_axi_strip 24.84',^FAIL: coefficient SRAMs of slices [0-9]+ and [0-9]+ stand)

# The averager pair against the shape SRAM's pin keep-out, as the flow's
# halos alone would put it
taps72-closed-channel: taps72-synth taps72-flow
	$(call taps72_bad_floorplan,closed_channel,'set shape_channel 4.32',^FAIL: u_leak_avg.* from the shape SRAM)

# An outline typed in at the right aspect but far from 54% starting
# utilization
taps72-typed-outline: taps72-synth taps72-flow
	$(call taps72_bad_floorplan,typed_outline,'set outline_from_netlist 0' 'set frozen_core_sites 3265' \
		'set frozen_core_rows 430',^FAIL: starting utilization)

# Release 3.0's placed layout judged by release 4.0's settings: eight
# coefficient SRAMs and the 256x64
taps72-counts-bad: taps72-flow compact-place
	mkdir -p $(TAPS72_BAD_DIR)/counts
	if $(PNR_ENV) FLOW_DIR=$(TAPS72_FLOW_DIR) CHECK_DB=$(COMPACT_PNR_DIR)/3_place.odb $(PNR_EXE) \
		-exit scripts/check_floorplan.tcl > $(TAPS72_BAD_DIR)/counts/check.log 2>&1; then \
		echo "counts: the floorplan check passed"; exit 1; fi
	grep -E '^FAIL' $(TAPS72_BAD_DIR)/counts/check.log
	grep -qE '^FAIL: 8 instances of fakeram7_64x21, expected 9' $(TAPS72_BAD_DIR)/counts/check.log
	grep -qE '^FAIL: 0 instances of fakeram_256x128, expected 1' $(TAPS72_BAD_DIR)/counts/check.log
	@echo "counts: the floorplan check failed as it must"

taps72-checks-bad: taps72-narrow-columns taps72-closed-channel taps72-typed-outline taps72-counts-bad
# PINS AND ABSTRACT
# Release 4.0's pins, written from its final DEF as place_pin commands. The
# table is committed; this rule writes it again and fails if it differs.
TAPS72_PIN_TABLE := taps72/pins.tcl
TAPS72_DIE := 169.290 112.860

taps72-pin-table: taps72-layout
	$(PYTHON) scripts/pin_table.py $(TAPS72_PNR_DIR)/6_final.def $(TAPS72_DIR)/pins.tcl \
		--source "release 4.0's final DEF" --target taps72-pin-table
	diff $(TAPS72_PIN_TABLE) $(TAPS72_DIR)/pins.tcl && echo "pin table: $(TAPS72_PIN_TABLE) equals release 4.0's pins"

# The pin table by edge for the integration notes, written from the
# committed table; the check writes it again and compares.
TAPS72_PIN_DOC := doc/taps72_pins.rst
TAPS72_PIN_DOC_ARGS = $(TAPS72_PIN_TABLE) --die $(TAPS72_DIE) --title "Release 4.0 pin table" --target taps72-pin-doc

.PHONY: taps72-pin-doc taps72-pin-doc-check taps72-abstract-check taps72-area power-split-4.0
taps72-pin-doc:
	$(PYTHON) scripts/pin_table_doc.py $(TAPS72_PIN_DOC_ARGS) > $(TAPS72_PIN_DOC)

taps72-pin-doc-check:
	@mkdir -p $(TAPS72_DIR)
	$(PYTHON) scripts/pin_table_doc.py $(TAPS72_PIN_DOC_ARGS) > $(TAPS72_DIR)/taps72_pins.rst
	diff $(TAPS72_PIN_DOC) $(TAPS72_DIR)/taps72_pins.rst && echo "pin table by edge: $(TAPS72_PIN_DOC) equals its generator's output"

# Release 4.0's outline and pins are its own: its abstract must give the
# die of its settings and the pins of its committed pin table.
taps72-abstract-check: taps72-views
	$(PYTHON) scripts/pin_table_check.py $(TAPS72_DIR)/views/$(TOP).lef $(TAPS72_PIN_TABLE) --die $(TAPS72_DIE)

# AREA BY KIND (tools/compact.mk), on release 4.0's DEFs
TAPS72_AREA_LEFS = $(addprefix --lef ,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(foreach m,$(TAPS72_SRAMS),--macro-lef $(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

taps72-area:
	@mkdir -p $(TAPS72_PNR_DIR)/reports
	$(PYTHON) scripts/area_by_kind.py $(TAPS72_AREA_LEFS) --core 17905.8 $(call area_stages,$(TAPS72_PNR_DIR)) \
		> $(TAPS72_PNR_DIR)/reports/area_by_kind.rst
	cat $(TAPS72_PNR_DIR)/reports/area_by_kind.rst

# POWER BY GROUP
# The sign-off's own per-instance table grouped, against its own total;
# nothing is held to a limit.
power-split-4.0:
	@mkdir -p $(POWER_SPLIT_DIR)
	$(PYTHON) scripts/power_split.py $(BUILD)/signoff/$(TOP)-taps72 --csv $(POWER_SPLIT_DIR)/release_4_0.csv

# SIGN-OFF STEPS
taps72-signoff:
	bash scripts/taps72_steps.sh
