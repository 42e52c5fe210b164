# Myna-GBF build: RTL checks, bench, synthesis, layout and sign-off.

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
# Release 1.1 is signed off by the ECO's configuration. The release 1.0
# configuration still judges the flow's own placement in CI.
CONFIG := signoff/myna_gbf_eco.toml
CONFIG_BASE := signoff/myna_gbf.toml
# The reset and regeneration mend of releases 1.3, 2.3, 3.1 and 4.1, and its
# tests, go on top of each of those releases' RTL patches.
MEND_PATCHES := mend/rtl.patch $(wildcard mend/tb.patch)

.PHONY: all model cases cases-check test ci ci-early signoff signoff-function clean

all: place

include tools/flow.mk
include tools/pnr.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/grade21.mk
include tools/units.mk
include tools/lowpower.mk
include tools/coef_case.mk
include tools/grade22.mk
include tools/compact.mk
include tools/taps72.mk
include tools/mend.mk

# MODEL AND CASES

model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# SIGN-OFF

signoff-function: eco-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

ci-early: $(PNR_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG_BASE) --early $(PNR_DIR)/3_place.def

signoff:
	bash scripts/signoff_steps.sh

# CI

test ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf $(BUILD)/*
