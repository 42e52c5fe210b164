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

# $(call coef_case,RELEASE,PATCHES,EXPECTED,PERIOD) gives the rule of one
# release, at PERIOD ns or release 1.1's period if none is given. A fail
# counts only when the run reaches its end and an output differs.
define coef_case
.PHONY: coef-case-$(1)
coef-case-$(1): $(2) scripts/source_tree.py
	$(PYTHON) scripts/source_tree.py --out $(COEF_CASE_DIR)/$(1)/src $(2)
	$(MAKE) --no-print-directory $(COEF_CASE_DIR)/$(1)/tb/obj/V$(BENCH_TOP) \
		DESIGN_JSON=$(COEF_CASE_DIR)/$(1)/src/design.json BENCH_DIR=$(COEF_CASE_DIR)/$(1)/tb
	@log=$(COEF_CASE_DIR)/$(1)/coef_reg.log; \
	start=$$$$(date +%s%N); \
	$(COEF_CASE_DIR)/$(1)/tb/obj/V$(BENCH_TOP) $(COEF_CASE_RUN) +period_ns=$(or $(4),0.8889) > $$$$log 2>&1; \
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

# RELEASE 2.2 CASES
# Release 2.2 has one test patch of its own, on release 1.1's bench patch,
# with both the rounding case and the coefficient register case. Both run
# at the grade's period, the coefficient register case also on a copy of
# 2.2 with the naive fill, where it must fail with wrong outputs.
CASES22_RTL_PATCHES := $(GRADE_RTL_PATCHES) grade21/rtl.patch grade22/rtl.patch
CASES22_PATCH := grade22/cases_tb.patch
CASES22_NAIVE_PATCH := grade22/naive_fill.patch

$(eval $(call coef_case,2.2,$(CASES22_RTL_PATCHES) $(CASES22_PATCH),pass,$(GRADE_PERIOD_NS)))
$(eval $(call coef_case,2.2-naive,$(CASES22_RTL_PATCHES) $(CASES22_NAIVE_PATCH) $(CASES22_PATCH),fail,$(GRADE_PERIOD_NS)))
$(eval $(call round_case,2.2,$(CASES22_RTL_PATCHES) $(CASES22_PATCH),$(GRADE_PERIOD_NS),pass))

.PHONY: grade22-cases
grade22-cases:
	@failed=0; for rule in coef-case-2.2 coef-case-2.2-naive round-case-2.2; do \
		$(MAKE) --no-print-directory $$rule || failed=$$((failed + 1)); \
	done; exit $$failed
