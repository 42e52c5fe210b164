# FUNCTIONAL ECO (RELEASE 1.1)
# The RTL, the flow and its database stay those of release 1.0. The change
# is the patches in eco/, applied to a copy of the sources, synthesized
# there and copied into the routed 1.0 database by flow/eco_patch.tcl.
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
# Release 1.1's patches only. Later test patches in eco/ belong to later
# releases and are named by their own rules.
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN_JSON := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v

# The 1.0 layout that the ECO starts from is this tree's own flow on its
# unchanged sources. It must equal the release run's layout to the byte.
BASE_COMMIT := ac4802694295867f5c9945178e19d867b77a2c4c
BASE_SOURCES := rtl design.json constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc \
	flow tools/synth.tcl tools/place_hook.tcl tools/cts_hook.tcl
BASE_LAYOUT_SHA256 := eco/base_layout.sha256

.PHONY: eco-src eco-synth eco-bench eco-base-check eco-layout eco-final

# SOURCES
eco-src: $(ECO_DESIGN_JSON)

$(ECO_SRC).inputs: $(wildcard rtl/*.v rtl/models/*.v tb/*.sv tb/*.v) design.json $(ECO_PATCHES) FORCE
	$(call inputs_checksum,$(filter-out FORCE,$^))

$(ECO_DESIGN_JSON): $(ECO_SRC).inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
		src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
		local = lambda f: src + "/" + f if f.startswith(("rtl/", "tb/")) else f; \
		d["files"] = [local(f) for f in d["files"]]; \
		d["bench"]["files"] = [local(f) for f in d["bench"]["files"]]; \
		json.dump(d, open(src + "/design.json", "w"), indent=2)' $(ECO_SRC)

# Recursive calls, because the bench and synthesis rules read their file
# lists from design.json when make starts.
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_DESIGN_JSON)"))["files"] if "/models/" not in f))')

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_SYNTH_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
		DESIGN_JSON=$(ECO_DESIGN_JSON) RTL_FILES="$(ECO_RTL_FILES)"

eco-bench: eco-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_DIR)/tb

# BASE LAYOUT
# The ECO starts from release 1.0's final database, which make rebuilds from
# the sources of that release. They are this tree's own, and must match the
# release commit in the history, and the DEF must match the release run's.
eco-base-check: $(PNR_DIR)/6_final.def
	@files=$$(git ls-tree -r --name-only $(BASE_COMMIT) -- $(BASE_SOURCES) 2>/dev/null); \
	[ -n "$$files" ] || { echo "FAIL: release commit $(BASE_COMMIT) is not in this history"; exit 1; }; \
	git diff --quiet $(BASE_COMMIT) -- $$files \
		|| { echo "FAIL: layout sources differ from release 1.0:"; git diff --stat $(BASE_COMMIT) -- $$files; exit 1; }; \
	echo "base: $$(echo $$files | wc -w) layout sources equal those of $(BASE_COMMIT)"
	cd $(PNR_DIR) && sha256sum -c $(abspath $(BASE_LAYOUT_SHA256))

# PATCHED NETLIST
# The start's final netlist with the cones of the changed endpoints copied
# from the new synthesis, and the gates that no longer drive anything
# removed.
ECO_PATCH_INPUTS = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(PNR_DIR)/6_final.v scripts/eco_netlist.py $(LIBS)

$(ECO_DIR)/patch.inputs: $(ECO_PATCH_INPUTS) FORCE
	$(call inputs_checksum,$(ECO_PATCH_INPUTS))

$(ECO_DIR)/patched.v: $(ECO_DIR)/patch.inputs
	$(PYTHON) scripts/eco_netlist.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
		--start $(PNR_DIR)/6_final.v --lib $(LIBS) --out $@ \
		--report $(ECO_DIR)/patch.rpt --tcl $(ECO_DIR)/patch.tcl

# LAYOUT
# The router updates the 1.0 database to the patched netlist, places the
# new cells with every start cell held, clocks and stitches the new
# registers, repairs, routes what changed, fills and writes the views.
ECO_LAYOUT_INPUTS = $(ECO_DIR)/patched.v $(PNR_DIR)/6_final.odb $(LAYOUT_INPUTS) \
	flow/eco_patch.tcl flow/eco_settings.tcl tools/eco_hook.tcl

$(ECO_DIR)/layout.inputs: $(ECO_LAYOUT_INPUTS) FORCE
	$(call inputs_checksum,$(ECO_LAYOUT_INPUTS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/layout.inputs
	@mkdir -p $(ECO_DIR)/logs
	$(PNR_ENV) ECO_START_DB=$(PNR_DIR)/6_final.odb ECO_DIR=$(ECO_DIR) ECO_NETLIST=$(ECO_DIR)/patched.v \
		ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl ECO_NETLIST_HOOK=tools/eco_hook.tcl $(PNR_EXE) -exit flow/eco_patch.tcl > $(ECO_DIR)/logs/eco_patch.log 2>&1 \
		|| (tail -n 30 $(ECO_DIR)/logs/eco_patch.log; exit 1)
	grep -E '^eco: [0-9]' $(ECO_DIR)/logs/eco_patch.log
	cat $(ECO_DIR)/reports/6_final_timing.rpt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(ECO_DIR)/6_final.def $@ > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
		|| (tail -n 30 $(ECO_DIR)/logs/6_final_gds.log; rm -f $@; exit 1)
	tail -n 3 $(ECO_DIR)/logs/6_final_gds.log

eco-layout: eco-synth eco-base-check
	$(MAKE) --no-print-directory $(ECO_DIR)/6_final.gds

# CHECKS OF THE ECO
# Equivalence of the final netlist with the changed RTL. Most of that
# netlist is the 1.0 synthesis, whose stages guide eqcheck: with the 1.1
# stages it found no relation between the registers in 13 minutes.
eco-eq: eco-src
	$(MAKE) --no-print-directory eq-eco-final RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR)

.PHONY: eq-eco-final eco-bench-reset-x eco-bench-saturate
eq-eco-final: $(LIBS)
	$(call equivalence,eco_final,$(ECO_DIR)/6_final.v)

eco-bench-reset-x: eco-src
	$(MAKE) --no-print-directory bench-reset-x DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_DIR)/tb

# CROSSINGS TO SLOWER CLOCKS
# Every launching register of a path from a faster to a slower clock in the
# synthesized netlist, held to the specification's crossing table.
CROSSING_NETLIST ?= $(ECO_SYNTH_NETLIST)
CROSSING_SPEC ?= doc/specification.rst
CROSSING_DIR ?= $(ECO_DIR)

.PHONY: crossing-list
crossing-list: $(LIBS)
	@mkdir -p $(CROSSING_DIR)/reports $(CROSSING_DIR)/logs
	SYNTH_NETLIST=$(CROSSING_NETLIST) PNR_LIBS="$(LIBS)" CROSSING_LIST_FILE=$(CROSSING_DIR)/reports/crossings.tsv \
		$(PNR_EXE) -exit scripts/crossing_list.tcl > $(CROSSING_DIR)/logs/crossing_list.log 2>&1 \
		|| (tail -n 20 $(CROSSING_DIR)/logs/crossing_list.log; exit 1)
	grep 'register pairs' $(CROSSING_DIR)/logs/crossing_list.log
	$(PYTHON) scripts/crossing_table.py $(CROSSING_DIR)/reports/crossings.tsv --spec $(CROSSING_SPEC)

eco-bench-saturate: eco-src
	$(MAKE) --no-print-directory bench-saturate DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_DIR)/tb
