# SIMULATION
POPPY ?= poppy
BENCH_DIR ?= $(BUILD)/tb
BENCH_TOP := myna_gbf_tb
BENCH_PERIOD ?= 0.8889
BENCH_THREADS ?= 4
RANDOM_STARTS ?= 1 2 3

# Bench, RTL and run list as design.json gives them. The SRAM models and the
# bench's own models of the few kit cells that the RTL instantiates are
# added here, because the sign-off command brings its own.
DESIGN_JSON := design.json
json_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
BENCH_RTL := $(call json_list,d["files"]) $(wildcard rtl/models/*.v)
BENCH_SOURCES := tb/asap7_cell_models.v $(call json_list,d["bench"]["files"])
BENCH_RUNS := $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'

VERILATE_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS)
POPPY_SIM := $(POPPY) sim --top $(BENCH_TOP)

# A run passes when its last line, leaving out the simulator's own report,
# is BENCH PASS and no line says BENCH FAIL.
define check_run
	last=$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
	  echo "PASS $(2)"; \
	else \
	  echo "FAIL $(2): $$(grep -m 1 '^ERROR' $(1))"; failed=$$((failed + 1)); \
	fi
endef

.PHONY: bench bench-build bench-four-state bench-reset-x bench-random bench-slices bench-saturate

# EVERY RUN OF THE BENCH, TWO-STATE
bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_RTL) $(DESIGN_JSON)
	@mkdir -p $(BENCH_DIR)
	$(POPPY) verilate $(VERILATE_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  $< $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(call check_run,$$log,$$name); \
	  grep '^FIGURE' $$log || true; \
	done < <($(BENCH_RUNS)); \
	exit $$failed

# COUNTER SATURATION
# About a million core cycles for the report and swap counts and 48 million
# for the regeneration count, so both stay out of the run list. make signoff
# runs them.
bench-saturate: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	for run in saturate:3000000 saturate_regen:60000000; do \
	  test=$${run%%:*}; log=$(BENCH_DIR)/run.test=$$test.log; \
	  $< +test=$$test +watchdog_cycles=$${run##*:} +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(call check_run,$$log,test=$$test); \
	done; \
	exit $$failed

# EVERY RUN, FOUR-STATE
bench-four-state: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/poppy/run.$$name.log; \
	  $(POPPY_SIM) --seed 1 $(BENCH_SOURCES) $(BENCH_RTL) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(call check_run,$$log,$$name); \
	done < <($(BENCH_RUNS)); \
	exit $$failed

# Short four-state run: no control output is unknown once reset has acted.
bench-reset-x: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	log=$(BENCH_DIR)/poppy/x_after_reset.log; \
	$(POPPY_SIM) --seed 1 $(BENCH_SOURCES) $(BENCH_RTL) +test=smoke +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	$(call check_run,$$log,x_after_reset); \
	exit $$failed

# WAVE FILE OF ONE RUN, FOUR-STATE
# WAVE_RUN gives the run's plusargs, and the file is $(BENCH_DIR)/wave/$(WAVE_NAME).vcd.
WAVE_RUN ?= +test=case +case=workload
WAVE_NAME ?= workload

.PHONY: bench-wave
bench-wave: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/wave
	@failed=0; \
	log=$(BENCH_DIR)/wave/$(WAVE_NAME).log; \
	$(POPPY_SIM) --seed 1 --threads $(BENCH_THREADS) -vcd $(BENCH_DIR)/wave/$(WAVE_NAME).vcd \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(WAVE_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	$(call check_run,$$log,$(WAVE_NAME) with its wave file); \
	grep '^FIGURE latency_cycles' $$log || true; \
	exit $$failed

# RANDOM START STATE
# The design's registers and memories start from random values, and the
# reset runs assert every reset at its minimum length from there.
bench-random: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/random
	@failed=0; \
	for start in $(RANDOM_STARTS); do \
	  for test in smoke reset_core reset_div2 reset_div4 reset_together; do \
	    log=$(BENCH_DIR)/random/$$test.$$start.log; \
	    $(POPPY_SIM) --seed $$start --two-state=random:$$start --two-state-module myna_gbf \
	      $(BENCH_SOURCES) $(BENCH_RTL) +test=$$test +seed=$$start +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    $(call check_run,$$log,$$test from random start $$start); \
	  done; \
	done; \
	exit $$failed

# OTHER SLICE COUNTS
# The sign-off bench may not set the design's parameters, so this target
# builds a copy of the bench in which dut gets SLICES, and runs the
# directed tests, whose reference follows the bench's own SLICES.
SLICE_COUNTS ?= 6 7
SLICE_TESTS ?= smoke regs regen reset_core reset_div2 reset_div4 reset_together

bench-slices: $(BENCH_SOURCES) $(BENCH_RTL)
	@failed=0; \
	for slices in $(SLICE_COUNTS); do \
	  dir=$(BENCH_DIR)/slices$$slices; \
	  mkdir -p $$dir; \
	  sed 's/^  myna_gbf dut (/  myna_gbf #(.SLICES(SLICES)) dut (/' tb/$(BENCH_TOP).sv > $$dir/$(BENCH_TOP).sv; \
	  grep -q 'SLICES(SLICES)) dut' $$dir/$(BENCH_TOP).sv || { echo "FAIL slices $$slices: no dut instance to set"; exit 1; }; \
	  $(POPPY) verilate $(VERILATE_FLAGS) --top-module $(BENCH_TOP) -GSLICES=$$slices -Mdir $$dir/obj \
	    $(filter-out tb/$(BENCH_TOP).sv,$(BENCH_SOURCES)) $$dir/$(BENCH_TOP).sv $(BENCH_RTL) \
	    > $$dir/build.log 2>&1 || { tail -n 30 $$dir/build.log; exit 1; }; \
	  for test in $(SLICE_TESTS); do \
	    log=$$dir/$$test.log; \
	    $$dir/obj/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    $(call check_run,$$log,$$test at SLICES $$slices); \
	  done; \
	done; \
	exit $$failed
