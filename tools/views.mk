# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF and both SDC files from one session, and
# a Liberty timing model from one session a corner. laypnr writes them from
# the final database, and OpenROAD reads them back in the check.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_THREADS ?= 2
VIEW_CORNERS ?= ss ff tt

# Typical-corner copies of the cell Liberty, which only the views read. The
# SRAM views are typical already and are shared with the other corners.
VIEWS_LIB_DIR := $(abspath $(VIEWS_DIR))/lib
TYPICAL_LIBS := $(foreach lib,$(LIBS),$(if $(findstring _SS_,$(notdir $(lib))),\
	$(VIEWS_LIB_DIR)/$(subst _SS_,_TT_,$(notdir $(lib))),$(lib)))
corner_libs = $(if $(filter ff,$(1)),$(FAST_LIBS),$(if $(filter tt,$(1)),$(TYPICAL_LIBS),$(LIBS)))

VIEWS_ENV = $(PNR_ENV) PNR_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_COMMON_INPUTS = $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef tools/views.mk \
	$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/views.tcl
ABSTRACT_INPUTS = $(VIEWS_COMMON_INPUTS) $(FINAL_DIR)/6_final.v $(FINAL_DIR)/6_final.gds \
	$(PNR_SDC) $(PNR_SHIFT_SDC) $(LIBS) $(FAST_LIBS) $(FLOW_DIR)/scenes.tcl
ABSTRACT_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .spef .gds _func.sdc _shift.sdc)
VIEW_FILES = $(ABSTRACT_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
CHIP_SIDE_VIEW = $(VIEWS_DIR)/$(TOP)_chip.sdc
CHIP_SIDE_SOURCE ?= constraints/$(TOP)_chip.sdc
CHIP_CORE_PERIOD ?= 888.89

.PHONY: views views-check chip-check chip-check-ss chip-check-ff

$(VIEWS_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(VIEWS_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES) $(CHIP_SIDE_VIEW)

# CHIP-SIDE CONSTRAINTS
# Copied as they stand. They are no input of the models or of the check.
$(CHIP_SIDE_VIEW): $(CHIP_SIDE_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLIST, PARASITICS, GDS AND CONSTRAINTS
$(VIEWS_DIR)/abstract.inputs: $(ABSTRACT_INPUTS) FORCE
	$(call inputs_checksum,$(ABSTRACT_INPUTS))

$(ABSTRACT_FILES) &: $(VIEWS_DIR)/abstract.inputs
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEWS_ENV) VIEWS_STEP=abstract $(PNR_EXE) -exit $(FLOW_DIR)/views.tcl > $(VIEWS_LOG_DIR)/abstract.log 2>&1 \
		|| (tail -n 30 $(VIEWS_LOG_DIR)/abstract.log; rm -f $(ABSTRACT_FILES); exit 1)
	grep '^views: ' $(VIEWS_LOG_DIR)/abstract.log

# TIMING MODELS
# $(call corner_view,CORNER) gives the rules of one corner's model.
define corner_view
$(VIEWS_DIR)/$(1).inputs: $(VIEWS_COMMON_INPUTS) $(PNR_SDC) $(call corner_libs,$(1)) FORCE
	$$(call inputs_checksum,$(VIEWS_COMMON_INPUTS) $(PNR_SDC) $(call corner_libs,$(1)))

$(VIEWS_DIR)/$(TOP)_$(1).lib: $(VIEWS_DIR)/$(1).inputs
	@mkdir -p $(VIEWS_LOG_DIR)
	$$(VIEWS_ENV) PNR_LIBS="$(call corner_libs,$(1))" VIEWS_STEP=$(1) \
		$$(PNR_EXE) -exit $(FLOW_DIR)/views.tcl > $(VIEWS_LOG_DIR)/$(1).log 2>&1 \
		|| (tail -n 30 $(VIEWS_LOG_DIR)/$(1).log; rm -f $$@; exit 1)
	grep -E '^(views: |worst slack)' $(VIEWS_LOG_DIR)/$(1).log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(corner))))

# CHECK
# OpenROAD reads the views back and holds them to the final DEF.
views-check: views $(FINAL_DIR)/6_final.def
	VIEWS_DIR=$(VIEWS_DIR) PNR_DIR=$(FINAL_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" \
		$(OPENROAD_EXE) -no_init -exit scripts/check_views.tcl

# CHIP-SIDE CHECK
# OpenSTA times a small top around one block model, one corner a session,
# with the kit's RVT flops, balanced to the insertion that make clock-report
# found. CHIP_SIDE_SDC= runs it without the chip-side lines.
STA_EXE ?= sta
CHIP_DIR ?= $(BUILD)/chip
CHIP_THREADS ?= 4
CHIP_SIDE_SDC ?= $(CHIP_SIDE_VIEW)
CHIP_TOP_FILES = tests/chip_top/chip_top.v tests/chip_top/chip_top.sdc tests/chip_top/chip_top.tcl
chip_cell_libs = $(filter %/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib %/asap7sc7p5t_SIMPLE_RVT_$(1)_nldm_211120.lib,\
	$(LIBS) $(FAST_LIBS))

# $(call chip_corner,CORNER,KIT CORNER) gives the rule of one corner.
define chip_corner
chip-check-$(1): $(VIEWS_DIR)/$(TOP)_$(1).lib $(CHIP_SIDE_VIEW) $(call chip_cell_libs,$(2)) $(CHIP_TOP_FILES)
	@mkdir -p $(CHIP_DIR)
	CHIP_CORNER=$(1) CHIP_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib CHIP_CELL_LIBS="$(call chip_cell_libs,$(2))" \
		CHIP_CLOCK_REPORT=$(FINAL_DIR)/reports/clock_$(3)_func.rpt \
		CHIP_SIDE_SDC="$$(CHIP_SIDE_SDC)" CHIP_CORE_PERIOD=$$(CHIP_CORE_PERIOD) timeout 600 $$(STA_EXE) -threads $$(CHIP_THREADS) -no_init -exit \
		tests/chip_top/chip_top.tcl > $(CHIP_DIR)/chip_$(1).log 2>&1; \
		status=$$$$?; sed -n '/^chip-check: corner/,$$$$p' $(CHIP_DIR)/chip_$(1).log | grep -v '^Warning'; \
		test $$$$status -eq 0 && grep -q '^chip-check: PASS' $(CHIP_DIR)/chip_$(1).log
endef

$(eval $(call chip_corner,ss,SS,slow))
$(eval $(call chip_corner,ff,FF,fast))

chip-check: chip-check-ss chip-check-ff
