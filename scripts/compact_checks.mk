# COMPACT DERIVATIVE: OWN CHECKS
# The derivative's checks on the compact's layout at the release period, the
# four-state runs on the patched RTL and the compact's netlist, and the port
# list against release 1.1's. The tree is held to release 1.1's skew at SS.
CP_SKEW_LIMIT_PS := 31.0
CP_CHECK_VARS = CHECK_DIR=build/scripts_compact FANOUT_DB=$(CP_PNR)/7_final.odb VT_DESIGN=$(CP_PNR)/final.def \
  UTIL_DB=$(CP_PNR)/4_place.odb BALANCE_DB=$(CP_PNR)/7_final.odb BALANCE_SPEF=$(CP_PNR)/7_final_slow.spef \
  CLOCK_DEF=$(CP_PNR)/final.def CLOCK_SPEF=$(CP_PNR)/7_final_slow.spef CLOCK_SKEW_LIMIT_PS=$(CP_SKEW_LIMIT_PS) \
  LATENCY_NETLIST=$(CP_PNR)/final.v SCAN_NETLIST=$(CP_PNR)/final.v LATENCY_FIRST_READ=$(RELEASE_FIRST_READ) \
  FOUR_STATE_HS_NETLIST=$(CP_PNR)/final.v FOUR_STATE_SRC=$(CP_SRC) PORTS_NETLIST=$(CP_PNR)/final.v \
  LAYOUT_SETTINGS=$(CP_SETTINGS)
CP_OWN_CHECKS = $(LP_OWN_CHECKS) check-ports

# HAND-OFF READ-BACK
# The abstract is a rectangle of the layout's die, with every pin on the edge
# that the pin map names.
CP_PIN_EDGES := s_axis_* north scan_* north psum_in_* west psum_out_* east apb_* south line_start south clk south \
  rst_n south
CP_READBACK_VARS = HANDOFF_DIR=$(CP_HANDOFF_DIR) READBACK_DIR=build/handoff_readback_compact \
  READBACK_CONFIG=$(CP_CONFIG) READBACK_NAME=$(DESIGN_NAME)_compact READBACK_SETTINGS=$(CP_SETTINGS) \
  READBACK_DIE_DEF=$(CP_PNR)/final.def READBACK_PIN_EDGES='$(CP_PIN_EDGES)'

.PHONY: compact-checks compact-readback compact-skew-limit-cases compact-hold-report
compact-checks:
	@status=0; for check in $(CP_OWN_CHECKS) compact-skew-limit-cases; do \
	  $(MAKE) --no-print-directory $(CP_CHECK_VARS) $$check || { echo "$$check (compact) failed"; status=1; }; done; \
	  exit $$status

compact-readback:
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(CP_READBACK_VARS) handoff-readback

# A limit of 1 ps, which no built tree meets, on the compact's own tree.
compact-skew-limit-cases: ROUTER_THREADS = 2
compact-skew-limit-cases: $(CP_PNR)/final.def
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=$< CHECK_SPEF=$(CP_PNR)/7_final_slow.spef \
	  CHECK_SDC=$(CHECK_SDC) CLOCK_SKEW_LIMIT_PS=1.0 $(ROUTER_RUN) scripts/clock_tree.tcl,clock_skew_limit,^Clock tree: skew .* above the limit)

# HOLD BUFFERS
# Not a check: the compact's hold buffers by path class, and the worst path
# and cause behind each chain at FF, in the layout's reports.
compact-hold-report:
	@$(MAKE) --no-print-directory HOLD_DB=$(CP_PNR)/7_final.odb CHECK_DIR=$(CP_PNR)/reports hold-report hold-trace
