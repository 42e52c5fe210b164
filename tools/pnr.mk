# TOOLS
# laypnr runs the layout stages (OpenROAD's commands and Tcl). OpenROAD
# itself only draws the pictures, from a DEF, since it cannot read the
# databases that laypnr writes, and ImageMagick shrinks them.
PNR_EXE ?= laypnr
OPENROAD_EXE ?= openroad
MAGICK ?= magick
PNR_DIR ?= $(BUILD)/pnr
PNR_LOG_DIR := $(PNR_DIR)/logs
PNR_SDC ?= constraints/$(TOP)_func.sdc

# Environment of every layout stage
PNR_ENV = PNR_DIR=$(PNR_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FUNC=$(PNR_SDC) PNR_LIBS="$(LIBS)" \
	PLACE_HOOK=tools/place_hook.tcl PLACE_REPORT_HOOK=tools/place_report.tcl

# A stage is redone only when the content of its inputs changes. Each stage
# keeps the checksums of its inputs in a file that is rewritten only when
# they differ, and the stage depends on that file alone.
define inputs_checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(PNR_SDC) $(LIBS) tools/pnr.mk \
	flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(PNR_DIR)/2_floorplan.odb $(PNR_SDC) $(LIBS) tools/pnr.mk \
	tools/place_hook.tcl tools/place_report.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: floorplan place check-floorplan layout-picture FORCE

FORCE:

# FLOORPLAN
# Outline, macros, taps, power grid, pins, scan flops and port registers
floorplan: $(PNR_DIR)/2_floorplan.odb

$(PNR_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call inputs_checksum,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/floorplan.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit flow/floorplan.tcl > $(PNR_LOG_DIR)/2_floorplan.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/2_floorplan.log; exit 1)
	grep -E 'starting area|scan swap|port registers' $(PNR_LOG_DIR)/2_floorplan.log

# PLACEMENT
# Global placement, scan chains, repair and detailed placement
place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call inputs_checksum,$(PLACE_INPUTS))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit flow/place.tcl > $(PNR_LOG_DIR)/3_place.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/3_place.log; exit 1)
	cat $(PNR_DIR)/reports/3_place_timing.rpt

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

# CHECKS AND PICTURE
check-floorplan: $(PNR_DIR)/3_place.odb
	$(PNR_ENV) $(PNR_EXE) -exit scripts/check_floorplan.tcl

# The picture is cut to 16 colours so that it stays small enough for the
# README.
layout-picture: $(PNR_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) $(OPENROAD_EXE) -exit scripts/layout_picture.tcl \
		> $(PNR_LOG_DIR)/layout_picture.log 2>&1 || (tail -n 30 $(PNR_LOG_DIR)/layout_picture.log; exit 1)
	$(MAGICK) $(PNR_DIR)/3_place.png -colors 16 -strip doc/layout_placed.png
