# TOOLS
# laypnr runs the layout stages (OpenROAD's commands and Tcl). OpenROAD
# itself draws the pictures and times the worst-path table, both from a DEF,
# since it cannot read the databases that laypnr writes, and ImageMagick
# shrinks the pictures.
PNR_EXE ?= laypnr
OPENROAD_EXE ?= openroad
MAGICK ?= magick
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_DIR ?= $(BUILD)/pnr
# The layout scripts: flow/ for releases 1.0 and 1.1, a patched copy for the
# speed grade (tools/grade.mk)
FLOW_DIR ?= flow
PNR_LOG_DIR := $(PNR_DIR)/logs

# The checks of the final layout read FINAL_DIR: the ECO of release 1.1 by
# default, the flow's own layout with FINAL_DIR=$(PNR_DIR).
FINAL_DIR ?= $(BUILD)/eco
PNR_SDC ?= constraints/$(TOP)_func.sdc
PNR_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc

# Fast-corner copies of the same Liberty files, for hold. The SRAM views
# are typical only and serve both corners.
FAST_LIBS := $(subst _SS_,_FF_,$(LIBS))

# Environment of every layout stage
PNR_ENV = PNR_DIR=$(PNR_DIR) FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FUNC=$(PNR_SDC) SDC_SHIFT=$(PNR_SHIFT_SDC) PNR_LIBS="$(LIBS)" PNR_FAST_LIBS="$(FAST_LIBS)" \
	PLACE_HOOK=tools/place_hook.tcl PLACE_REPORT_HOOK=tools/place_report.tcl \
	CTS_HOOK=tools/cts_hook.tcl CTS_REPORT_HOOK=tools/cts_report.tcl \
	ROUTE_REPORT_HOOK=tools/route_report.tcl

# The stages use inputs_checksum of the synthesis include.

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(PNR_SDC) $(LIBS) tools/pnr.mk \
	$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan_swap.tcl \
	$(wildcard $(FLOW_DIR)/pins.tcl)
LAYOUT_INPUTS = $(PNR_SDC) $(PNR_SHIFT_SDC) $(LIBS) $(FAST_LIBS) tools/pnr.mk $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scenes.tcl
CTS_INPUTS = $(PNR_DIR)/3_place.odb $(LAYOUT_INPUTS) $(FLOW_DIR)/cts.tcl tools/cts_hook.tcl tools/cts_report.tcl
ROUTE_INPUTS = $(PNR_DIR)/4_cts.odb $(LAYOUT_INPUTS) $(FLOW_DIR)/route.tcl tools/route_report.tcl
ECO_INPUTS = $(PNR_DIR)/5_route.odb $(LAYOUT_INPUTS) $(FLOW_DIR)/eco.tcl
FINISH_INPUTS = $(PNR_DIR)/5_eco.odb $(LAYOUT_INPUTS) $(FLOW_DIR)/finish.tcl
PLACE_INPUTS = $(PNR_DIR)/2_floorplan.odb $(PNR_SDC) $(LIBS) tools/pnr.mk \
	tools/place_hook.tcl tools/place_report.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl

.PHONY: floorplan place cts route eco finish check-floorplan clock-report vt-mix layout-picture layout-floorplan layout-routed FORCE

FORCE:

# FLOORPLAN
# Outline, macros, taps, power grid, pins, scan flops and port registers
floorplan: $(PNR_DIR)/2_floorplan.odb

$(PNR_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call inputs_checksum,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/floorplan.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit $(FLOW_DIR)/floorplan.tcl > $(PNR_LOG_DIR)/2_floorplan.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/2_floorplan.log; exit 1)
	grep -E 'starting area|scan swap|port registers' $(PNR_LOG_DIR)/2_floorplan.log

# PLACEMENT
# Global placement, scan chains, repair and detailed placement
place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call inputs_checksum,$(PLACE_INPUTS))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit $(FLOW_DIR)/place.tcl > $(PNR_LOG_DIR)/3_place.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/3_place.log; exit 1)
	cat $(PNR_DIR)/reports/3_place_timing.rpt

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

# CLOCK TREES
# Trees, propagated clocks, setup and hold repair in both modes at SS and FF
cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call inputs_checksum,$(CTS_INPUTS))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit $(FLOW_DIR)/cts.tcl > $(PNR_LOG_DIR)/4_cts.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/4_cts.log; exit 1)
	cat $(PNR_DIR)/reports/4_cts_timing.rpt

# ROUTING
# Global route, repair on its parasitics, detailed route
route: $(PNR_DIR)/5_route.odb

$(PNR_DIR)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call inputs_checksum,$(ROUTE_INPUTS))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit $(FLOW_DIR)/route.tcl > $(PNR_LOG_DIR)/5_route.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/5_route.log; exit 1)
	cat $(PNR_DIR)/reports/5_route_timing.rpt

# ECO
# Repair rounds on the routed database, on extracted parasitics, for what
# routing left
eco: $(PNR_DIR)/5_eco.odb

$(PNR_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call inputs_checksum,$(ECO_INPUTS))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/eco.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit $(FLOW_DIR)/eco.tcl > $(PNR_LOG_DIR)/5_eco.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/5_eco.log; exit 1)
	grep -E '^eco: ' $(PNR_LOG_DIR)/5_eco.log
	cat $(PNR_DIR)/reports/5_eco_timing.rpt

# FINISH
# Fillers, final checks, the final database, DEF, netlist and SPEF, and the
# GDS merged by KLayout from the kit's cell layouts
finish: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/finish.inputs: $(FINISH_INPUTS) FORCE
	$(call inputs_checksum,$(FINISH_INPUTS))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/finish.inputs
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(PNR_EXE) -exit $(FLOW_DIR)/finish.tcl > $(PNR_LOG_DIR)/6_final.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/6_final.log; exit 1)
	cat $(PNR_DIR)/reports/6_final_timing.rpt

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/stream_gds.py $(PNR_DIR)/6_final.def $@ > $(PNR_LOG_DIR)/6_final_gds.log 2>&1 \
		|| (tail -n 30 $(PNR_LOG_DIR)/6_final_gds.log; rm -f $@; exit 1)
	tail -n 3 $(PNR_LOG_DIR)/6_final_gds.log

# CHECKS AND PICTURE
check-floorplan: $(PNR_DIR)/3_place.odb
	$(PNR_ENV) $(PNR_EXE) -exit scripts/check_floorplan.tcl

# Skew and insertion of the routed trees, one session for each corner and
# mode, on the final parasitics. Every session runs, and any miss fails.
clock-report: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(FINAL_DIR)/reports $(FINAL_DIR)/logs
	@status=0; for corner in slow fast; do for mode in func shift; do \
		libs="$(LIBS)"; if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; fi; \
		report=$(FINAL_DIR)/reports/clock_$${corner}_$${mode}.rpt; rm -f $$report; \
		$(PNR_ENV) PNR_LIBS="$$libs" CLOCK_REPORT_DB=$(FINAL_DIR)/6_final.odb \
			CLOCK_REPORT_SPEF=$(FINAL_DIR)/6_final.spef CLOCK_REPORT_CORNER=$$corner \
			CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_FILE=$$report \
			$(PNR_EXE) -exit scripts/clock_report.tcl > $(FINAL_DIR)/logs/clock_$${corner}_$${mode}.log 2>&1 \
			|| status=1; \
		cat $$report || { tail -n 20 $(FINAL_DIR)/logs/clock_$${corner}_$${mode}.log; status=1; }; \
	done; done; exit $$status

# Worst setup paths at SS and hold paths at FF by clock pair and interface,
# one session for each corner and mode. The sign-off parasitics are read,
# because the flow's own SPEF puts the worst setup slack 6 ps below the
# sign-off figure. The target does not rebuild the layout, since those
# parasitics belong to the layout that the sign-off saw. OpenROAD times the
# final DEF, because laypnr's timer gave some cells more delay than the
# sign-off timer for the same slew and load and so missed its slacks by up
# to 16 ps.
WORST_PATHS_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
WORST_PATHS_SESSIONS := slow_func slow_shift fast_func fast_shift

# OpenSTA leaves out the unconditional CLK-to-GCLK arc of a clock gate, the
# only one that carries the rising edge, once a conditional arc of the same
# pins holds. In shift mode scan_en is high, so the enabled arc's condition
# holds and only 827 of the 6227 registers got the rising clock. The table
# reads copies of the SEQ files without that condition.
WORST_PATHS_LIB_DIR := $(abspath $(BUILD))/timing/lib
worst_paths_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(WORST_PATHS_LIB_DIR)/$(notdir $(lib)),$(lib)))
WORST_PATHS_LIBS := $(call worst_paths_libs,$(LIBS))
WORST_PATHS_FAST_LIBS := $(call worst_paths_libs,$(FAST_LIBS))

$(WORST_PATHS_LIB_DIR)/%.lib: $(LIB_COPY_DIR)/%.lib scripts/clock_gate_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_gate_liberty.py $< $@

.PHONY: worst-paths
worst-paths: $(WORST_PATHS_LIBS) $(WORST_PATHS_FAST_LIBS)
	@mkdir -p $(FINAL_DIR)/reports
	@rm -f $(FINAL_DIR)/reports/worst_paths.rst
	@status=0; for session in $(WORST_PATHS_SESSIONS); do \
		corner=$${session%_*}; mode=$${session#*_}; \
		libs="$(WORST_PATHS_LIBS)"; spef=$(WORST_PATHS_SPEF_DIR)/SS.spef; \
		if [ $$corner = fast ]; then libs="$(WORST_PATHS_FAST_LIBS)"; spef=$(WORST_PATHS_SPEF_DIR)/FF.spef; fi; \
		base=$(FINAL_DIR)/reports/worst_paths_$$session; rm -f $$base.txt $$base.tsv; \
		$(PNR_ENV) PNR_LIBS="$$libs" WORST_PATHS_DEF=$(FINAL_DIR)/6_final.def WORST_PATHS_SPEF=$$spef \
			WORST_PATHS_CORNER=$$corner WORST_PATHS_MODE=$$mode WORST_PATHS_FILE=$$base.txt \
			$(OPENROAD_EXE) -no_splash -exit scripts/worst_paths.tcl > $$base.log 2>&1 \
			|| { tail -n 20 $$base.log; status=1; }; \
	done; \
	$(PYTHON) scripts/worst_paths_table.py $(FINAL_DIR)/reports/worst_paths.rst \
		$(foreach session,$(WORST_PATHS_SESSIONS),$(FINAL_DIR)/reports/worst_paths_$(session).tsv) || status=1; \
	cat $(FINAL_DIR)/reports/worst_paths.rst; exit $$status

# Spare cells by kind, and the largest distance from the core to each kind
.PHONY: spare-report
spare-report: $(FINAL_DIR)/6_final.odb
	$(PNR_ENV) SPARE_REPORT_DB=$(FINAL_DIR)/6_final.odb SPARE_REPORT_FILE=$(FINAL_DIR)/reports/spares.rpt \
		$(PNR_EXE) -exit scripts/spare_report.tcl

vt-mix: $(FINAL_DIR)/6_final.odb
	$(PNR_ENV) VT_MIX_DB=$(FINAL_DIR)/6_final.odb $(PNR_EXE) -exit scripts/vt_mix.tcl

LAYOUT_PICTURE ?= doc/layout.png
FLOORPLAN_PICTURE ?= doc/layout_floorplan.png

# The picture is cut to 16 colours so that it stays small enough for the
# README.
layout-picture: $(PNR_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) $(OPENROAD_EXE) -exit scripts/layout_picture.tcl \
		> $(PNR_LOG_DIR)/layout_picture.log 2>&1 || (tail -n 30 $(PNR_LOG_DIR)/layout_picture.log; exit 1)
	$(MAGICK) $(PNR_DIR)/3_place.png -colors 16 -strip doc/layout_placed.png

# Floorplan picture: placement, macros and pins with the M8 and M9 straps
# laid over them, M9 in orange and M8 in cyan, half transparent
layout-floorplan: $(FINAL_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(FINAL_DIR) PICTURE_STAGE=6_final PICTURE=$(FINAL_DIR)/floorplan_cells.png \
		PICTURE_STRAPS=$(FINAL_DIR)/floorplan_straps.png $(OPENROAD_EXE) -exit scripts/layout_picture.tcl \
		> $(FINAL_DIR)/logs/layout_floorplan.log 2>&1 || (tail -n 30 $(FINAL_DIR)/logs/layout_floorplan.log; exit 1)
	$(MAGICK) $(FINAL_DIR)/floorplan_straps.png -fuzz 6% -fill '#ff9900' -opaque '#7c9630' -fill '#33ddff' -opaque '#532c89' \
		-fuzz 8% -transparent black -channel A -evaluate multiply 0.5 +channel $(FINAL_DIR)/floorplan_straps_overlay.png
	$(MAGICK) $(FINAL_DIR)/floorplan_cells.png $(FINAL_DIR)/floorplan_straps_overlay.png -composite -colors 32 -strip $(FLOORPLAN_PICTURE)

layout-routed: $(FINAL_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(FINAL_DIR) PICTURE_STAGE=6_final $(OPENROAD_EXE) -exit scripts/layout_picture.tcl \
		> $(FINAL_DIR)/logs/layout_routed.log 2>&1 || (tail -n 30 $(FINAL_DIR)/logs/layout_routed.log; exit 1)
	$(MAGICK) $(FINAL_DIR)/6_final.png -colors 16 -strip $(LAYOUT_PICTURE)
