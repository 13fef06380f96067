# RESET MEND, BAD INPUT
# Read after scripts/checks.mk: the prerequisites below use its variables.
# The core_reset run ends with core resets of one and of two clk edges while
# a line reads pairs. On release 1.1's source with the reset mend's bench but
# without its RTL patch it must fail: a beam sum leaves psum_out after a
# reset of one edge. The run is two-state from a random start, as the
# sign-off's bench, and fails unless the bench prints BENCH PASS.
RESET_CASE_SRC := $(HS_DIR)/unmended_src
RESET_CASE_PATCHES := $(filter-out eco/reset/rtl.patch,$(HS_PATCHES))
RESET_CASE_SIM := $(CASES_DIR)/reset_unmended.sim

.PHONY: check-reset-mend-cases
check-reset-mend-cases: $(CHECK_MODELS)
	@$(PYTHON) scripts/handshake_source.py $(RESET_CASE_SRC) $(RESET_CASE_PATCHES)
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,{ $(SIMULATE_RANDOM) siamang_rbf_tb $(RESET_CASE_SIM) $(CHECK_MODELS) \
	  $$($(PYTHON) -c 'import json; d = json.load(open("$(RESET_CASE_SRC)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  +test=core_reset; cat $(RESET_CASE_SIM); grep -q '^BENCH PASS' $(RESET_CASE_SIM); },reset_unmended,after the core reset of cycle)
