# LOW-POWER DERIVATIVE
# The release 1.1 source with the patch of eco/lowpower, implemented in full
# at 1.0 ns in folders of its own. Synthesis turns load enables into clock
# gates, and the layout settings of flow/lowpower.tcl hang each SRAM's wrapper
# gate on the register tree. Floorplan, pins, macro places and grid are
# release 1.0's.
LP_DIR ?= build/lowpower
LP_SRC := $(LP_DIR)/src
LP_SYN := $(LP_DIR)/syn
LP_PNR ?= build/pnr_lowpower
LP_HANDOFF_DIR ?= build/handoff_lowpower
LP_CONFIG := signoff/$(DESIGN_NAME)_lowpower.toml
LP_PATCHES := $(HS_PATCHES) eco/lowpower/rtl.patch
LP_SETTINGS := flow/lowpower.tcl

LP_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(LP_SYN) SYNTH_CLOCK_GATING=1 \
  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))')" \
  PNR_DIR=$(LP_PNR) HANDOFF_DIR=$(LP_HANDOFF_DIR) FLOORPLAN_PINS=$(RELEASE_PINS) PIN_REFERENCE=$(RELEASE_PINS) \
  LAYOUT_SETTINGS=$(LP_SETTINGS)

.PHONY: lowpower-source lowpower-synth lowpower-place lowpower-finish lowpower-handoff lowpower

lowpower: lowpower-finish lowpower-handoff

lowpower-source:
	@$(PYTHON) scripts/handshake_source.py $(LP_SRC) $(LP_PATCHES)

lowpower-synth: lowpower-source
	@$(LP_MAKE) synth

lowpower-place: lowpower-source
	@$(LP_MAKE) place reports

lowpower-finish: lowpower-source
	@$(LP_MAKE) finish

lowpower-handoff: lowpower-finish
	@$(LP_MAKE) handoff

# RUN RECORD PICTURE
runs/siamang_rbf_lowpower_layout.png: $(LP_PNR)/7_final.png
	convert $< -resize 600x -colors 128 $@

# OWN CHECKS
# The derivative's checks run on its own layout at the release period, its
# bank read to output latency from the first read as in release 1.1.
LP_CHECK_VARS = CHECK_DIR=build/scripts_lowpower FANOUT_DB=$(LP_PNR)/7_final.odb VT_DESIGN=$(LP_PNR)/final.def \
  UTIL_DB=$(LP_PNR)/4_place.odb BALANCE_DB=$(LP_PNR)/7_final.odb BALANCE_SPEF=$(LP_PNR)/7_final_slow.spef \
  CLOCK_DEF=$(LP_PNR)/final.def CLOCK_SPEF=$(LP_PNR)/7_final_slow.spef LATENCY_NETLIST=$(LP_PNR)/final.v \
  SCAN_NETLIST=$(LP_PNR)/final.v LATENCY_FIRST_READ=$(RELEASE_FIRST_READ) FOUR_STATE_HS_NETLIST=$(LP_PNR)/final.v
LP_OWN_CHECKS = check-fanout check-vt check-util check-balance check-clock check-latency check-scan \
  check-four-state-handshake
LP_READBACK_VARS = HANDOFF_DIR=$(LP_HANDOFF_DIR) READBACK_DIR=build/handoff_readback_lowpower \
  READBACK_CONFIG=$(LP_CONFIG) READBACK_NAME=$(DESIGN_NAME)_lowpower

.PHONY: lowpower-checks
lowpower-checks:
	@status=0; for check in $(LP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(LP_CHECK_VARS) $$check || { echo "$$check (lowpower) failed"; status=1; }; done; \
	  exit $$status

# CONTINUOUS INTEGRATION
# The derivative's lock and design checks, its flow through placement with the
# flow checks, the proof of its placed netlist and its early sign-off on the
# placed DEF.
.PHONY: ci-lowpower
ci-lowpower: lowpower-place
	signoff run -j 2 $(LP_CONFIG) --only lock,design --out build/signoff_ci_lowpower_design
	$(LP_MAKE) check-flow
	$(LP_MAKE) equiv NETLIST=$(LP_PNR)/4_place.v EQUIV_DIR=build/equiv_lowpower
	signoff run -j $(CI_CORES) $(LP_CONFIG) --early $(LP_PNR)/4_place.def --out build/signoff_ci_lowpower_early

# SIGN-OFF
LP_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_lowpower

# ABSTRACT
# The derivative drops into release 1.1's place, so its abstract must be
# release 1.1's byte for byte.
.PHONY: lowpower-abstract lowpower-abstract-cases
lowpower-abstract: $(LP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(HS_HANDOFF_DIR)/$(DESIGN_NAME).lef
	cmp $^ && echo "Abstract: $< equals release 1.1's"

lowpower-abstract-cases: $(HS_HANDOFF_DIR)/$(DESIGN_NAME).lef
	$(call expect_failure,cmp tests/cases/handoff_box_wrong.lef $<,lowpower_abstract,differ)
