# THE COEFFICIENT REGISTER CASE ON EACH RELEASE
# The case coef_reg of lowpower/coef_reg_tb.patch, played alone on release
# 1.1, on release 1.2 and on a copy of release 1.2 whose slices fill their
# coefficient register by the naive rule of design review J2 (valid after
# any eight fill writes, and any write clears). It must pass on 1.1 and 1.2
# and fail on the copy with wrong outputs.
COEF_CASE_DIR := $(BUILD)/coef_case
COEF_CASE_PATCH := lowpower/coef_reg_tb.patch
COEF_CASE_RTL_PATCH := lowpower/rtl.patch
COEF_CASE_NAIVE_PATCH := lowpower/naive_fill.patch
COEF_CASE_RUN := +test=case +case=coef_reg

.PHONY: coef-case

# $(call coef_case,RELEASE,PATCHES,EXPECTED) gives the rule of one release.
# A fail counts only when the run reaches its end and an output differs.
define coef_case
.PHONY: coef-case-$(1)
coef-case-$(1): $(2) scripts/source_tree.py
	$(PYTHON) scripts/source_tree.py --out $(COEF_CASE_DIR)/$(1)/src $(2)
	$(MAKE) --no-print-directory $(COEF_CASE_DIR)/$(1)/tb/obj/V$(BENCH_TOP) \
		DESIGN_JSON=$(COEF_CASE_DIR)/$(1)/src/design.json BENCH_DIR=$(COEF_CASE_DIR)/$(1)/tb
	@log=$(COEF_CASE_DIR)/$(1)/coef_reg.log; \
	start=$$$$(date +%s%N); \
	$(COEF_CASE_DIR)/$(1)/tb/obj/V$(BENCH_TOP) $(COEF_CASE_RUN) +period_ns=0.8889 > $$$$log 2>&1; \
	milliseconds=$$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	last=$$$$(grep -v '^- ' $$$$log | grep -v '^$$$$' | tail -n 1); \
	if [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$$$log; then \
		result=pass; \
	elif grep -q '^BENCH FAIL' $$$$log && grep -q '^ERROR .*: output [0-9]* is' $$$$log; then \
		result=fail; \
	else \
		result=broken; \
	fi; \
	echo "release $(1): $$$$result, expected $(3), $$$$(grep -c '^ERROR' $$$$log) error lines in $$$$log, $$$$((milliseconds / 1000)).$$$$(printf %03d $$$$((milliseconds % 1000))) s"; \
	grep -m 8 '^ERROR' $$$$log; \
	[ $$$$result = $(3) ]
endef

$(eval $(call coef_case,1.1,$(ECO_PATCHES) $(COEF_CASE_PATCH),pass))
$(eval $(call coef_case,1.2,$(ECO_PATCHES) $(COEF_CASE_RTL_PATCH) $(COEF_CASE_PATCH),pass))
$(eval $(call coef_case,naive,$(ECO_PATCHES) $(COEF_CASE_RTL_PATCH) $(COEF_CASE_NAIVE_PATCH) $(COEF_CASE_PATCH),fail))

coef-case:
	@failed=0; for release in 1.1 1.2 naive; do \
		$(MAKE) --no-print-directory coef-case-$$release || failed=$$((failed + 1)); \
	done; exit $$failed
