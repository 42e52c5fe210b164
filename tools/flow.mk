# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH ?= tclsh

# DESIGN
BUILD ?= build
PYTHON ?= python3
TOP := myna_gbf
SLICES ?= 8
SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC ?= constraints/$(TOP)_func.sdc
# The synthesis script: tools/synth.tcl, or a release's own script that
# wraps it (release 3.0: tools/synth_compact.tcl)
SYNTH_SCRIPT ?= tools/synth.tcl

# Sources as design.json lists them, without the simulation models of the
# SRAMs, which synthesis takes from their Liberty views
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if "/models/" not in f))' 2>/dev/null || ls rtl/*.v rtl/*.sv 2>/dev/null)

# LIBRARIES
# Slow corner only. LVT is read first and sets the units (ps, fF). RVT lets
# slack-rich logic leak less, and SLVT is offered for the 40-bit accumulate
# and the 65% port budgets, within the 25% cap that the summary report shows.
# The SRAM views are in ns and must come last.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVORS ?= LVT RVT SLVT
LIB_GROUPS := INVBUF SIMPLE AO OA SEQ
SRAMS := fakeram7_64x21 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
KIT_LIBS := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(SRAMS)))

# Run-time copies, unpacked, so that every tool reads the same plain files
LIB_COPY_DIR := $(abspath $(BUILD))/synth/lib
LIBS := $(foreach lib,$(KIT_LIBS),$(LIB_COPY_DIR)/$(notdir $(lib:.gz=)))

.PHONY: synth eq-synth eq-placed FORCE

$(LIB_COPY_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_COPY_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates.
# $(call inputs_checksum,FILES) keeps the checksums of a stage's inputs in a
# file that is rewritten only when they differ, and the stage depends on
# that file alone.
define inputs_checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
# The slice count is a parameter, not a file, so its value is checksummed too
SYNTH_INPUTS = $(RTL_FILES) $(wildcard design.json) $(LIBS) tools/synth.tcl $(filter-out tools/synth.tcl,$(SYNTH_SCRIPT)) \
	$(SYNTH_SDC)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.inputs: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "SLICES=$(SLICES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL_LIST=$(SYNTH_DIR)/rtl.f SYNTH_LIBS="$(LIBS)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SLICES=$(SLICES) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.rpt

# EQUIVALENCE
# The checker refuses paths through a symbolic link, as build/ is, and inputs
# in its working folder: each job runs in the real folder, inputs one below.
# $(call equivalence,NAME,NETLIST) proves NETLIST against the RTL.
define equivalence
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	$(GATESYN) ref --top $(TOP) -G SLICES=$(SLICES) $(addprefix --lib ,$(LIBS)) \
		--remove-port scan_out --findings $(EQ_DIR)/$(1)/in/ref.findings \
		-o $(EQ_DIR)/$(1)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/$(1)/ref.log 2>&1 \
		|| (tail -n 30 $(EQ_DIR)/$(1)/ref.log; exit 1)
	$(TCLSH) tools/eq_job.tcl $(2) $(EQ_DIR)/$(1) $(EQ_THREADS) $(LIBS) \
		$(if $(wildcard $(SYNTH_DIR)/stages),$(SYNTH_DIR)/stages)
	cd $$(realpath $(EQ_DIR)/$(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -n 20 eqcheck.out; echo "equivalence $(1): exit $$status"; exit $$status
endef

eq-synth: $(SYNTH_NETLIST) $(LIBS)
	$(call equivalence,synth,$(SYNTH_NETLIST))

# The netlist of the flow through global placement, with scan stitched. The
# layout stages make it, so it is no prerequisite here.
PLACED_NETLIST ?= $(PNR_DIR)/3_place.v

eq-placed: $(LIBS)
	$(call equivalence,placed,$(PLACED_NETLIST))
