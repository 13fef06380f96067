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
