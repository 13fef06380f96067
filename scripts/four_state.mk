# FOUR-STATE TEST OF THE HANDSHAKE CHANGE
# Read after scripts/checks.mk: the prerequisites below use its variables.
ifndef CHECK_MODELS
$(error scripts/four_state.mk must be included after scripts/checks.mk)
endif

FOUR_STATE_SRC ?= build/handshake/src
FOUR_STATE_HS_NETLIST ?= build/pnr_handshake/final.v
FOUR_STATE_RELEASE_NETLIST ?= build/pnr/final.v
FOUR_STATE_HS_TB = $(FOUR_STATE_SRC)/tests/four_state_reset_tb.sv
FOUR_STATE_HS_RTL = $(addprefix $(FOUR_STATE_SRC)/,$(CHECK_RTL))

.PHONY: check-four-state-handshake check-four-state-handshake-cases

# One run: log name, design files, release order. The release 1.0 test
# ignores the order and makes no access, so a run passes only where the
# patched test has printed its order.
define four_state_order
	@echo "$(1):"
	$(call run_check,$(SIMULATE) four_state_reset_tb $(CHECK_DIR)/$(1).sim $(CHECK_MODELS) $(2) $(FOUR_STATE_HS_TB) \
	  +order=$(3) +period_ns=$(CHECK_PERIOD_NS),$(1),^four-state:|ERROR)
	@grep -q '^four-state: order $(3),' $(CHECK_DIR)/$(1).sim || { echo "$(1): the test took no release order"; exit 1; }
endef

check-four-state-handshake: $(FOUR_STATE_HS_RTL) $(FOUR_STATE_HS_TB) $(FOUR_STATE_HS_NETLIST) $(CHECK_MODELS)
	$(call four_state_order,four_state_hs_rtl_apb_first,$(FOUR_STATE_HS_RTL),apb_first)
	$(call four_state_order,four_state_hs_rtl_core_first,$(FOUR_STATE_HS_RTL),core_first)
	$(call four_state_order,four_state_hs_netlist_apb_first,$(FOUR_STATE_HS_NETLIST),apb_first)
	$(call four_state_order,four_state_hs_netlist_core_first,$(FOUR_STATE_HS_NETLIST),core_first)

# The release 1.0 netlist keeps its toggles unknown, so the first access must
# leave apb_pready unknown in each order.
check-four-state-handshake-cases: $(FOUR_STATE_HS_TB) $(FOUR_STATE_RELEASE_NETLIST) $(CHECK_MODELS)
	$(call expect_failure,$(SIMULATE) four_state_reset_tb $(CASES_DIR)/four_state_release_apb_first.sim $(CHECK_MODELS) \
	  $(FOUR_STATE_RELEASE_NETLIST) $(FOUR_STATE_HS_TB) +order=apb_first,four_state_release_apb_first,apb_pready x)
	$(call expect_failure,$(SIMULATE) four_state_reset_tb $(CASES_DIR)/four_state_release_core_first.sim $(CHECK_MODELS) \
	  $(FOUR_STATE_RELEASE_NETLIST) $(FOUR_STATE_HS_TB) +order=core_first,four_state_release_core_first,apb_pready x)
