# COMPACT DERIVATIVE
# The line-start change's source implemented in full in a rectangle at 65%
# starting utilization, with spare clusters, in folders of its own.
# Synthesis is the derivative's, and the settings file chooses the outline,
# the bank rows and the pins.
CP_DIR ?= build/compact
CP_SRC := $(CP_DIR)/src
CP_SYN := $(CP_DIR)/syn
CP_PNR ?= build/pnr_compact
CP_HANDOFF_DIR ?= build/handoff_compact
CP_CONFIG := signoff/$(DESIGN_NAME)_compact.toml
CP_SETTINGS := flow/compact.tcl

CP_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(CP_SYN) SYNTH_CLOCK_GATING=1 \
  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CP_SRC)/design.json"))["files"]))')" \
  PNR_DIR=$(CP_PNR) HANDOFF_DIR=$(CP_HANDOFF_DIR) LAYOUT_SETTINGS=$(CP_SETTINGS)

.PHONY: compact-source compact-synth compact-floorplan compact-place compact-finish compact-handoff compact

compact: compact-finish compact-handoff

compact-source:
	@$(PYTHON) scripts/handshake_source.py $(CP_SRC) $(LS_PATCHES)

compact-synth: compact-source
	@$(CP_MAKE) synth

compact-floorplan: compact-source
	@$(CP_MAKE) floorplan

compact-place: compact-source
	@$(CP_MAKE) place reports

compact-finish: compact-source
	@$(CP_MAKE) finish

compact-handoff: compact-finish
	@$(CP_MAKE) handoff

# UNIT AREAS
# Cell area of each unit in the compact's synthesis, from which the floorplan's
# region budget is derived.
$(CP_SYN)/unit_area.txt: $(CP_SYN)/siamang_rbf.v scripts/unit_area.py
	$(PYTHON) scripts/unit_area.py $< > $@

.PHONY: compact-unit-area
compact-unit-area: compact-synth $(CP_SYN)/unit_area.txt
	@cat $(CP_SYN)/unit_area.txt
