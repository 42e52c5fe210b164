# UNIT COMPARISONS AGAINST AN EARLIER RELEASE
# The output stage and the MAC slice of a later release, each simulated
# beside release 1.1's on the same inputs, over every output shift, and
# release 2.2's slice beside release 2.1's. Both releases' modules have the
# same names, so each run folder holds renamed copies of the units and
# their submodules.
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
POPPY ?= poppy

UNITS_DIR ?= $(BUILD)/units
UNIT_RELEASE ?= 2.1
UNIT_SEED ?= 1
UNIT_SECONDS ?= 60
UNIT_THREADS ?= 4

UNIT_PATCHES_1.1 := eco/rtl.patch eco/tb.patch
UNIT_PATCHES_2.0 := $(UNIT_PATCHES_1.1) grade/rtl.patch
UNIT_PATCHES_2.1 := $(UNIT_PATCHES_2.0) grade21/rtl.patch
UNIT_PATCHES_1.2 := $(UNIT_PATCHES_1.1) lowpower/rtl.patch
UNIT_PATCHES_1.2-naive := $(UNIT_PATCHES_1.2) lowpower/naive_fill.patch
UNIT_PATCHES_2.2 := $(UNIT_PATCHES_2.1) grade22/rtl.patch
UNIT_PATCHES_2.2-naive := $(UNIT_PATCHES_2.2) grade22/naive_fill.patch

UNIT_SLICE_MODELS := rtl/models/fakeram7_64x21.v tb/asap7_cell_models.v
UNIT_VERILATE := $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_THREADS) \
	--timescale 1ns/1ps -Itests/units

# Broken copies of the grade's slice. The first loses the carry into the
# upper half when that half is all ones, the second takes the first-product
# flag from one multiplier stage too early.
UNIT_BAD_CARRY := s/high_1  = a\[39:20\] + b\[39:20\] + 20'd1;/high_1  = \&high_0 ? high_0 : high_0 + 20'd1;/
UNIT_BAD_STAGE := s/mul3_first      <= mul2_first;/mul3_first      <= mul1_first;/

# Release 2.2's slice with its gated cascade registers loading the plain
# sum, as release 1.2's do, in place of the carry-select sum
UNIT_PLAIN_CASCADE := s/cascade_out_i <= cascade_sum_i;/cascade_out_i <= acc_i + cascade_in_i;/; \
	s/cascade_out_q <= cascade_sum_q;/cascade_out_q <= acc_q + cascade_in_q;/

.PHONY: unit-compare unit-compare-bad unit-compare-coef unit-compare-coef-bad unit-compare-grade22 \
	unit-compare-grade22-bad unit-eq-grade22-cascade

# $(call unit_compare,NAME,RELEASE,UNITS,EXPECTED,SLICE_SED,BASE) compares
# the UNITS of RELEASE with those of BASE, release 1.1 if not given, in
# $(UNITS_DIR)/NAME. EXPECTED is pass, or fail for a known bad input, which
# must then build, run to its end and report mismatches. The simulator's
# build runs make, so it gets no MAKEFLAGS from this make, whose --eval it
# would otherwise repeat.
define unit_compare
	@dir=$(UNITS_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; \
	[ -n "$(UNIT_PATCHES_$(2))" ] || { echo "FAIL $(1): release $(2) has no patch list"; exit 1; }; \
	[ -n "$(UNIT_PATCHES_$(or $(6),1.1))" ] || { echo "FAIL $(1): release $(6) has no patch list"; exit 1; }; \
	$(PYTHON) scripts/source_tree.py --out $$dir/base $(UNIT_PATCHES_$(or $(6),1.1)) > $$dir/sources.log 2>&1 \
		&& $(PYTHON) scripts/source_tree.py --out $$dir/candidate $(UNIT_PATCHES_$(2)) >> $$dir/sources.log 2>&1 \
		|| { cat $$dir/sources.log; echo "FAIL $(1): the source trees do not build"; exit 1; }; \
	for role in base candidate; do \
		for file in fir_out mac_slice clk_gate coef_ram; do \
			sed -E "s/\<(myna_[a-z_]+)\>/\1_$$role/g" $$dir/$$role/rtl/myna_$$file.v > $$dir/myna_$${file}_$$role.v; \
		done; \
	done; \
	if [ -n "$(5)" ]; then \
		sed -e "$(5)" $$dir/myna_mac_slice_candidate.v > $$dir/broken.v; \
		cmp -s $$dir/broken.v $$dir/myna_mac_slice_candidate.v \
			&& { echo "FAIL $(1): the sed script changes nothing in the slice"; exit 1; }; \
		diff $$dir/myna_mac_slice_candidate.v $$dir/broken.v; \
		mv $$dir/broken.v $$dir/myna_mac_slice_candidate.v; \
	fi; \
	failed=0; \
	for unit in $(3); do \
		case $$unit in \
			fir_out) files="fir_out"; models="";; \
			*) files="mac_slice clk_gate coef_ram"; models="$(UNIT_SLICE_MODELS)";; \
		esac; \
		sources="tests/units/$${unit}_compare.sv $$models"; \
		for file in $$files; do sources="$$sources $$dir/myna_$${file}_base.v $$dir/myna_$${file}_candidate.v"; done; \
		start=$$(date +%s%N); \
		MAKEFLAGS= MFLAGS= $(UNIT_VERILATE) --top-module $${unit}_compare -Mdir $$dir/$$unit $$sources > $$dir/$$unit.build.log 2>&1 \
			|| { tail -n 20 $$dir/$$unit.build.log; echo "FAIL $$unit $(1): no build"; failed=$$((failed + 1)); continue; }; \
		timeout $(UNIT_SECONDS) $$dir/$$unit/V$${unit}_compare +candidate=$(2) +seed=$(UNIT_SEED) > $$dir/$$unit.log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		grep -v '^- ' $$dir/$$unit.log; \
		if grep -q "^PASS $$unit:" $$dir/$$unit.log && ! grep -q '^FAIL' $$dir/$$unit.log && [ $$status = 0 ]; then \
			result=pass; \
		elif grep -q "^FAIL $$unit: [0-9]* mismatches" $$dir/$$unit.log && grep -q '^MISMATCH' $$dir/$$unit.log; then \
			result=fail; \
		else \
			result=broken; \
		fi; \
		echo "$$unit, release $(2) against release $(or $(6),1.1) in $$dir: $$result, expected $(4), $$((milliseconds / 1000)).$$(printf %03d $$((milliseconds % 1000))) s with the build"; \
		[ $$result = $(4) ] || failed=$$((failed + 1)); \
	done; \
	exit $$failed
endef

# Every comparison of UNIT_RELEASE, which must pass. UNIT_RELEASE=2.0 shows
# the grade's fault.
unit-compare:
	$(call unit_compare,$(UNIT_RELEASE),$(UNIT_RELEASE),fir_out mac_slice,pass,)

# Bad inputs, each of which the comparison must catch: the grade's output
# stage and two broken copies of its slice
unit-compare-bad:
	$(call unit_compare,2.0,2.0,fir_out,fail,)
	$(call unit_compare,2.0-carry,2.0,mac_slice,fail,$(UNIT_BAD_CARRY))
	$(call unit_compare,2.0-stage,2.0,mac_slice,fail,$(UNIT_BAD_STAGE))

# Release 1.2's slice beside release 1.1's, with the same timing, over
# random coefficient writes, bank swaps, settings, aborts and resets
unit-compare-coef:
	$(call unit_compare,1.2,1.2,coef_slice,pass,)

# Release 1.2's slice with the naive fill of its review (valid after any
# eight fill writes, and any write clears), which must fail
unit-compare-coef-bad:
	$(call unit_compare,1.2-naive,1.2-naive,coef_slice,fail,)

# Release 2.2's slice beside release 2.1's, which has the same pipeline,
# over random coefficient writes, bank swaps, settings, aborts and resets
unit-compare-grade22:
	$(call unit_compare,2.2,2.2,grade22_slice,pass,,2.1)

# Bad copies of release 2.2's slice. The naive fill of design review J2
# must fail. The plain cascade sum is the same function as the carry-select
# sum, so the comparison must pass on that copy, and the equivalence rule
# below proves the two slices equal.
unit-compare-grade22-bad:
	$(call unit_compare,2.2-naive,2.2-naive,grade22_slice,fail,,2.1)
	$(call unit_compare,2.2-plain-cascade,2.2,grade22_slice,pass,$(UNIT_PLAIN_CASCADE),2.1)
	$(MAKE) --no-print-directory unit-eq-grade22-cascade

# SLICE COPIES PROVED AGAINST THE RTL
# $(call unit_equivalence,NAME,RELEASE,SLICE_SED,EXPECTED) takes the slice
# of RELEASE as written for the reference, synthesizes a copy changed by
# SLICE_SED, and runs the equivalence checker on the pair in
# $(UNITS_DIR)/NAME. EXPECTED is equal (exit 0) or differ (exit 1). Any
# other exit, no answer included, fails. The slice has one clock pin, and
# its clock gates are library cells that both sides keep.
define unit_equivalence
	@dir=$(UNITS_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/reference $$dir/copy $$dir/job/in; \
	$(PYTHON) scripts/source_tree.py --out $$dir/src $(UNIT_PATCHES_$(2)) > $$dir/sources.log 2>&1 \
		|| { cat $$dir/sources.log; echo "FAIL $(1): the source tree does not build"; exit 1; }; \
	for file in mac_slice clk_gate coef_ram; do cp $$dir/src/rtl/myna_$$file.v $$dir/reference/; done; \
	cp $$dir/reference/*.v $$dir/copy/; \
	sed -i -e "$(3)" $$dir/copy/myna_mac_slice.v; \
	cmp -s $$dir/reference/myna_mac_slice.v $$dir/copy/myna_mac_slice.v \
		&& { echo "FAIL $(1): the sed script changes nothing in the slice"; exit 1; }; \
	diff $$dir/reference/myna_mac_slice.v $$dir/copy/myna_mac_slice.v; \
	start=$$(date +%s%N); \
	$(GATESYN) ref --top myna_mac_slice $(addprefix --lib ,$(LIBS)) --findings $$dir/job/in/ref.findings \
		-o $$dir/job/in/ref.v $$dir/reference/*.v > $$dir/ref.log 2>&1 \
		|| { tail -n 20 $$dir/ref.log; echo "FAIL $(1): no reference"; exit 1; }; \
	$(GATESYN) --top myna_mac_slice $(addprefix --lib ,$(LIBS)) --threads $(EQ_THREADS) --same-polarity \
		-o $$dir/job/in/net.v $$dir/copy/*.v > $$dir/synth.log 2>&1 \
		|| { tail -n 20 $$dir/synth.log; echo "FAIL $(1): no netlist"; exit 1; }; \
	libs=$$(printf "'%s', " $(LIBS)); \
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'myna_mac_slice'" "verilog_design2_top: 'myna_mac_slice'" \
		"liberty_files: [$${libs%, }]" "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
		"constants: {scan_en: 0}" "threads: $(EQ_THREADS)" "budget_wall_s: 600" "report_json: report.json" \
		"log_file: eqcheck.log" > $$dir/job/job.yaml; \
	(cd $$(realpath $$dir/job) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E 'Found difference|Verdict' $$dir/job/eqcheck.out; \
	case $$status in 0) result=equal;; 1) result=differ;; *) result=broken;; esac; \
	echo "slice of release $(2) against the copy in $$dir: exit $$status, $$result, expected $(4), $$((milliseconds / 1000)).$$(printf %03d $$((milliseconds % 1000))) s"; \
	[ $$result = $(4) ]
endef

# The copy with the plain cascade sum must be proved equal to release
# 2.2's slice, and the copy that drops the carry into an upper half of all
# ones must differ.
unit-eq-grade22-cascade: $(LIBS)
	$(call unit_equivalence,eq-2.2-plain-cascade,2.2,$(UNIT_PLAIN_CASCADE),equal)
	$(call unit_equivalence,eq-2.2-carry,2.2,$(UNIT_BAD_CARRY),differ)
