# THE TESTS OF THE LONE RESET AND CLOSE TRIGGERS ON EACH RELEASE
# reset_order and close_triggers of mend/tb.patch, each played alone on
# releases 1.2 and 4.0, which must fail, and on the mended releases 1.3 and
# 4.1, which must pass. The bench is built with tb/myna_lone_force.sv of
# the patched tree, which holds the late synchronizer stage of
# reset_order and which the sign-off's bench leaves out.
MEND_DIR := $(BUILD)/mend
MEND_RTL_PATCH := mend/rtl.patch
MEND_TB_PATCH := mend/tb.patch
MEND_TESTS := reset_order close_triggers

.PHONY: mend-tests

# $(call mend_release,RELEASE,PATCHES,EXPECTED) gives the rules of one
# release. A fail counts only when the run reaches its end with an error
# line of the test itself, and a pass of reset_order only with the late
# stage held in both domains.
define mend_release
.PHONY: mend-build-$(1) $(foreach test,$(MEND_TESTS),mend-$(test)-$(1))
mend-build-$(1): $(2) scripts/source_tree.py
	@mkdir -p $(MEND_DIR)
	$(PYTHON) scripts/source_tree.py --out $(MEND_DIR)/$(1)/src $(2) > $(MEND_DIR)/$(1).patch.log 2>&1 \
		|| { cat $(MEND_DIR)/$(1).patch.log; exit 1; }
	$(MAKE) --no-print-directory $(MEND_DIR)/$(1)/tb/obj/V$(BENCH_TOP) \
		DESIGN_JSON=$(MEND_DIR)/$(1)/src/design.json BENCH_DIR=$(MEND_DIR)/$(1)/tb \
		BENCH_SOURCES="tb/asap7_cell_models.v $(addprefix $(MEND_DIR)/$(1)/src/tb/,myna_axi_master.sv myna_gbf_tb.sv myna_lone_force.sv)" \
		BENCH_RTL="$$$$($(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/models/" not in f))' $(MEND_DIR)/$(1)/src/design.json) $$$$(echo $(MEND_DIR)/$(1)/src/rtl/models/*.v)"

$(foreach test,$(MEND_TESTS),$(eval $(call mend_run,$(1),$(test),$(3))))
endef

# $(call mend_run,RELEASE,TEST,EXPECTED)
define mend_run
mend-$(2)-$(1):
	@log=$(MEND_DIR)/$(1)/$(2).log; \
	start=$$$$(date +%s%N); \
	$(MEND_DIR)/$(1)/tb/obj/V$(BENCH_TOP) +test=$(2) +period_ns=0.8889 > $$$$log 2>&1; \
	milliseconds=$$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	last=$$$$(grep -v '^- ' $$$$log | grep -v '^$$$$' | tail -n 1); \
	if [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log; then \
		result=pass; \
		if [ $(2) = reset_order ] && ! grep -q '^reset_order: first stage held late in both domains' $$$$log; then \
			result=broken; \
		fi; \
	elif grep -q '^BENCH FAIL' $$$$log && grep -q '^ERROR [0-9]* edge [0-9]*: $(2),' $$$$log; then \
		result=fail; \
	else \
		result=broken; \
	fi; \
	if [ $$$$result = $(3) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$$$verdict $(2) on release $(1): $$$$result, expected $(3), $$$$(grep -c '^ERROR' $$$$log) error lines in $$$$log, $$$$((milliseconds / 1000)).$$$$(printf %03d $$$$((milliseconds % 1000))) s"; \
	grep -m 12 '^ERROR' $$$$log; \
	[ $$$$verdict = PASS ]
endef

MEND_PATCHES_1.2 := $(ECO_PATCHES) $(LOWPOWER_RTL_PATCH) $(LOWPOWER_CASE_PATCH) $(MEND_TB_PATCH)
MEND_PATCHES_1.3 := $(ECO_PATCHES) $(LOWPOWER_RTL_PATCH) $(LOWPOWER_CASE_PATCH) $(MEND_RTL_PATCH) $(MEND_TB_PATCH)
MEND_PATCHES_4.0 := $(MEND_PATCHES_1.2) $(TAPS72_RTL_PATCH) $(TAPS72_TB_PATCH)
MEND_PATCHES_4.1 := $(MEND_PATCHES_1.3) $(TAPS72_RTL_PATCH) $(TAPS72_TB_PATCH)

$(eval $(call mend_release,1.2,$(MEND_PATCHES_1.2),fail))
$(eval $(call mend_release,1.3,$(MEND_PATCHES_1.3),pass))
$(eval $(call mend_release,4.0,$(MEND_PATCHES_4.0),fail))
$(eval $(call mend_release,4.1,$(MEND_PATCHES_4.1),pass))

mend-tests:
	@mkdir -p $(MEND_DIR); failed=0; for release in 1.2 1.3 4.0 4.1; do \
		$(MAKE) --no-print-directory mend-build-$$release > $(MEND_DIR)/build-$$release.log 2>&1 \
			|| { echo "FAIL release $$release: the bench does not build, see $(MEND_DIR)/build-$$release.log"; \
				failed=$$((failed + 2)); continue; }; \
		for test in $(MEND_TESTS); do \
			$(MAKE) --no-print-directory mend-$$test-$$release || failed=$$((failed + 1)); \
		done; \
	done; exit $$failed
