# LINE-START CHANGE
# A metal-only change on the routed spare-cell base: the patches of
# eco/line_start go onto a copy of release 1.3's source, the copy is
# synthesized for the sign-off's comparison, and the ECO stage maps the change
# onto spare cells of the base database.
LS_DIR ?= build/line_start
LS_SRC := $(LS_DIR)/src
LS_SYN := $(LS_DIR)/syn
LS_PNR ?= build/pnr_line_start
LS_HANDOFF_DIR ?= build/handoff_line_start
LS_CONFIG := signoff/$(DESIGN_NAME)_line_start.toml
LS_PATCHES := $(LP_PATCHES) eco/line_start/rtl.patch $(wildcard eco/line_start/bench.patch)
LS_BASE_DB := $(SP_PNR)/7_final.odb

LS_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(LS_SYN) SYNTH_CLOCK_GATING=1 \
  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LS_SRC)/design.json"))["files"]))')"

.PHONY: line-start-source line-start-synth line-start-eco line-start-finish line-start-handoff line-start

line-start: line-start-finish line-start-handoff

line-start-source:
	@$(PYTHON) scripts/handshake_source.py $(LS_SRC) $(LS_PATCHES)

line-start-synth: line-start-source
	@$(LS_MAKE) synth

# ECO STAGE
# Reads the routed base, connects spare cells, repairs with spare buffers only
# and routes the changed nets with every other wire held. The flow's own rules
# for this folder stand when make runs inside it for finishing and views.
# LS_LAYERS is the range of layers on which the changed nets are routed. It
# is kept here rather than in the settings files because every stage of the
# base reads those, so a change there would rebuild the base.
LS_LAYERS ?= M2-M7

ifneq ($(PNR_DIR),$(LS_PNR))
$(LS_PNR)/6_eco_layers.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LS_LAYERS) | cmp -s - $@ || echo $(LS_LAYERS) > $@

$(LS_PNR)/6_eco.stamp: $(LS_BASE_DB) $(SP_PNR)/7_final_slow.spef $(SP_PNR)/7_final_fast.spef $(SDC_FILE) $(STAGE_INPUTS) \
    $(call settings_chain,$(SP_SETTINGS)) flow/line_start.tcl scripts/eco_splice.py $(LS_PNR)/6_eco_layers.txt FORCE
	$(update_stamp)

$(LS_PNR)/6_eco.odb: $(LS_PNR)/6_eco.stamp
	@mkdir -p $(LS_PNR)/logs $(LS_PNR)/reports
	$(STAGE_ENV) RESULTS_DIR=$(LS_PNR) REPORTS_DIR=$(LS_PNR)/reports LAYOUT_SETTINGS=$(SP_SETTINGS) \
	  LINE_START_BASE=$(LS_BASE_DB) LINE_START_LAYERS=$(LS_LAYERS) $(ROUTER_RUN) flow/line_start.tcl \
	  > $(LS_PNR)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(LS_PNR)/logs/6_eco.log; exit 1; }
	@grep -h -E '^ECO' $(LS_PNR)/logs/6_eco.log

endif

line-start-eco: $(LS_PNR)/6_eco.odb

# FINISHING AND VIEWS
# The flow's own finishing and view rules run on the change's folder, with the
# ECO database taken as it is.
LS_PNR_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(LS_PNR) HANDOFF_DIR=$(LS_HANDOFF_DIR) LAYOUT_SETTINGS=$(SP_SETTINGS) \
  FLOORPLAN_PINS=$(RELEASE_PINS) PIN_REFERENCE=$(RELEASE_PINS) -o $(LS_PNR)/6_eco.odb

line-start-finish: line-start-synth spares-finish $(LS_PNR)/6_eco.odb
	$(LS_PNR_MAKE) finish

line-start-handoff: line-start-finish
	$(LS_PNR_MAKE) handoff

# RUN RECORD PICTURE
runs/siamang_rbf_line_start_layout.png: $(LS_PNR)/7_final.png
	convert $< -resize 600x -colors 128 $@

# OWN CHECKS
# The change keeps the base's cells and places, so the utilization check reads
# the base's placed database. The four-state runs take the patched RTL.
LS_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_line_start
LS_CHECK_VARS = CHECK_DIR=build/scripts_line_start FANOUT_DB=$(LS_PNR)/7_final.odb VT_DESIGN=$(LS_PNR)/final.def \
  UTIL_DB=$(SP_PNR)/4_place.odb BALANCE_DB=$(LS_PNR)/7_final.odb BALANCE_SPEF=$(LS_PNR)/7_final_slow.spef \
  CLOCK_DEF=$(LS_PNR)/final.def CLOCK_SPEF=$(LS_PNR)/7_final_slow.spef LATENCY_NETLIST=$(LS_PNR)/final.v \
  SCAN_NETLIST=$(LS_PNR)/final.v LATENCY_FIRST_READ=$(RELEASE_FIRST_READ) FOUR_STATE_HS_NETLIST=$(LS_PNR)/final.v \
  FOUR_STATE_SRC=$(LS_SRC)
LS_OWN_CHECKS = $(LP_OWN_CHECKS) line-start-clock-spacing line-start-clock-spacing-cases
LS_READBACK_VARS = HANDOFF_DIR=$(LS_HANDOFF_DIR) READBACK_DIR=build/handoff_readback_line_start \
  READBACK_CONFIG=$(LS_CONFIG) READBACK_NAME=$(DESIGN_NAME)_line_start

.PHONY: line-start-checks line-start-abstract line-start-masks
line-start-checks:
	@status=0; for check in $(LS_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(LS_CHECK_VARS) $$check || { echo "$$check (line_start) failed"; status=1; }; done; \
	  exit $$status

line-start-abstract: $(LS_HANDOFF_DIR)/$(DESIGN_NAME).lef $(HS_HANDOFF_DIR)/$(DESIGN_NAME).lef
	cmp $^ && echo "Abstract: $< equals release 1.1's"

# MASK LIST
# Layers whose shapes differ between the base's GDS and the change's.
line-start-masks: $(SP_PNR)/final.gds $(LS_PNR)/final.gds scripts/mask_layers.py
	$(KLAYOUT) -zz -r scripts/mask_layers.py -rd base=$(SP_PNR)/final.gds -rd change=$(LS_PNR)/final.gds \
	  -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$(LS_PNR)/reports/mask_layers.txt

# CLOCK SPACING
# The changed nets against every clock wire of the change's final DEF. A pair
# below the LEF's spacing fails. The tree's double spacing is reported but not
# held, since the clock wires lose their rule while the changed nets route.
LS_CLOCK_PORTS := clk apb_clk
LS_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LS_SPACING = $(PYTHON) scripts/clock_spacing.py

.PHONY: line-start-clock-spacing line-start-clock-spacing-cases
line-start-clock-spacing:
	@mkdir -p $(LS_PNR)/reports
	@$(LS_SPACING) $(LS_PNR)/final.def $(LS_TECH_LEF) --changed $(LS_PNR)/6_line_start_changed.txt \
	  $(addprefix --clock-port ,$(LS_CLOCK_PORTS)) > $(LS_PNR)/reports/clock_spacing.txt; \
	  status=$$?; cat $(LS_PNR)/reports/clock_spacing.txt; exit $$status

# A changed net 27 nm from a clock wire against a bar of 36 nm, and a clock
# port that the DEF lacks.
line-start-clock-spacing-cases:
	$(call expect_failure,$(LS_SPACING) tests/cases/clock_spacing_near.def $(LS_TECH_LEF) --net line_start_first \
	  --clock-port clk --require 0.036,clock_spacing,^Clock spacing: below the required spacing)
	$(call expect_failure,$(LS_SPACING) tests/cases/clock_spacing_near.def $(LS_TECH_LEF) --net line_start_first \
	  --clock-port scan_clk,clock_spacing_no_clock,^Clock spacing: no clock net)

# CONTINUOUS INTEGRATION
# The change's lock and design checks, on its patched source, and the bad
# inputs of the clock spacing, which need no layout.
.PHONY: ci-line-start
ci-line-start: line-start-source
	signoff run -j 2 $(LS_CONFIG) --only lock,design --out build/signoff_ci_line_start_design
	$(MAKE) --no-print-directory line-start-clock-spacing-cases
