# TOOLS
POPPY ?= poppy
PYTHON ?= python3

# SCAN SHIFT SIMULATION
# The chain table is traced from the layout's DEF and the shift runs on the
# Verilog netlist written with it, so a connection lost between the two shows
# up as a mismatch at scan_out. SCAN_NETLIST and SCAN_DEF can name the routed
# views instead of the placed ones.
BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(PNR_DIR)/3_place.v
SCAN_DEF ?= $(PNR_DIR)/3_place.def
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_TB := tb/scan_shift_tb.sv
SCAN_LOG := $(SCAN_DIR)/scan_shift.log

# Run-time copies of the kit's cell models. The kit ships them for RVT (_R)
# only, and the netlist mixes LVT, RVT and SLVT, so each flavour gets a copy
# with its suffix.
KIT_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_VERILOG_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_FLAVORS := L R SL
SCAN_CELL_DIR := $(SCAN_DIR)/cells
SRAM_MODELS := $(wildcard rtl/models/*.v)

.PHONY: scan-shift scan-chains

$(SCAN_CELL_DIR)/.done: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || (echo "no cell models in $(KIT_VERILOG_DIR)"; exit 1)
	rm -rf $(SCAN_CELL_DIR)
	mkdir -p $(SCAN_CELL_DIR)
	for model in $(KIT_CELL_MODELS); do \
		group=$$(basename $$model | sed -E 's/^asap7sc7p5t_([A-Z]+)_RVT_.*/\1/'); \
		for flavor in $(SCAN_FLAVORS); do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(SCAN_CELL_DIR)/$${group}_$$flavor.v; \
		done; \
	done
	touch $@

# Chain lengths and inversions, traced from the DEF
scan-chains: $(SCAN_DIR)/scan_chains.svh

# Redone on every run, in under a second, and never through the layout rules,
# so that a scan run cannot start the layout.
$(SCAN_DIR)/scan_chains.svh: scripts/scan_chains.py FORCE
	@test -f $(SCAN_DEF) || (echo "no layout $(SCAN_DEF)"; exit 1)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_DEF) --out $@ --list $(SCAN_DIR)/scan_chains.txt

$(SCAN_DIR)/scan_shift.f: $(SCAN_CELL_DIR)/.done FORCE
	@mkdir -p $(SCAN_DIR)
	{ echo "+incdir+$(SCAN_DIR)"; \
	  ls $(SCAN_CELL_DIR)/*.v; \
	  printf '%s\n' $(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_TB); } > $@

# Timing checks and paths are off: the netlist runs from X at zero delay.
# The log must end in SCAN PASS, so a run that stops early fails.
scan-shift: $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_shift.f
	@test -f $(SCAN_NETLIST) || (echo "no netlist $(SCAN_NETLIST)"; exit 1)
	start=$$(date +%s); \
	$(POPPY) sim -f $(SCAN_DIR)/scan_shift.f --top scan_shift_tb --seed $(SCAN_SEED) \
		--timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
		--cache $(SCAN_DIR)/cache > $(SCAN_LOG) 2>&1; \
	status=$$?; \
	echo "scan shift: $(SCAN_NETLIST), exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -E '^(chain|ERROR|flushing)' $(SCAN_LOG) | head -n 40; \
	result=$$(grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_LOG) | tail -n 1); \
	echo "$${result:-SCAN FAIL: no result in $(SCAN_LOG)}"; \
	[ $$status -eq 0 ] && [ "$$result" = "SCAN PASS" ]

FORCE:
