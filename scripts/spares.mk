# SPARE-CELL BASE
# Release 1.3's source laid out again with clusters of spare cells, in folders
# of its own. Synthesis and every stage setting are the derivative's; the
# settings file adds the spare stage after global placement.
SP_DIR ?= build/spares
SP_SRC := $(SP_DIR)/src
SP_SYN := $(SP_DIR)/syn
SP_PNR ?= build/pnr_spares
SP_HANDOFF_DIR ?= build/handoff_spares
SP_CONFIG := signoff/$(DESIGN_NAME)_spares.toml
SP_SETTINGS := flow/spare_base.tcl

SP_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(SP_SYN) SYNTH_CLOCK_GATING=1 \
  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SP_SRC)/design.json"))["files"]))')" \
  PNR_DIR=$(SP_PNR) HANDOFF_DIR=$(SP_HANDOFF_DIR) FLOORPLAN_PINS=$(RELEASE_PINS) PIN_REFERENCE=$(RELEASE_PINS) \
  LAYOUT_SETTINGS=$(SP_SETTINGS)

.PHONY: spares-source spares-synth spares-place spares-finish spares-handoff spares

spares: spares-finish spares-handoff

spares-source:
	@$(PYTHON) scripts/handshake_source.py $(SP_SRC) $(LP_PATCHES)

spares-synth: spares-source
	@$(SP_MAKE) synth

spares-place: spares-source
	@$(SP_MAKE) place reports

spares-finish: spares-source
	@$(SP_MAKE) finish

spares-handoff: spares-finish
	@$(SP_MAKE) handoff

# SPARE REPORT AND PICTURE
# Spare cells by type, utilization with and without them, the distance from
# every logic cell to its nearest cluster, and the layout with the clusters
# marked.
SP_REPORT := $(SP_PNR)/reports/spares.rpt

$(SP_REPORT) $(SP_PNR)/7_final_spares.png &: $(SP_PNR)/final.def scripts/spare_report.tcl scripts/spare_picture.py
	@mkdir -p $(SP_PNR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DEF=$< SPARE_REPORT=$(SP_REPORT) SPARE_PNG=$(SP_PNR)/7_final_die.png \
	  SPARE_BOXES=$(SP_PNR)/reports/spare_clusters.txt $(VIEWER_RUN) scripts/spare_report.tcl \
	  > $(SP_PNR)/logs/7_spares.log 2>&1 || { tail -20 $(SP_PNR)/logs/7_spares.log; exit 1; }
	$(PYTHON) scripts/spare_picture.py $(SP_PNR)/7_final_die.png $(SP_PNR)/reports/spare_clusters.txt \
	  $(SP_PNR)/7_final_spares.png --die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<)

.PHONY: spares-report
spares-report: $(SP_REPORT)
	@cat $(SP_REPORT)

# RUN RECORD PICTURE
runs/siamang_rbf_spares_layout.png: $(SP_PNR)/7_final_spares.png
	convert $< -resize 600x -colors 128 $@

# OWN CHECKS
# The derivative's checks on the base's layout, at the release period, the
# four-state runs on release 1.3's RTL and the base's netlist.
SP_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_spares
SP_CHECK_VARS = CHECK_DIR=build/scripts_spares FANOUT_DB=$(SP_PNR)/7_final.odb VT_DESIGN=$(SP_PNR)/final.def \
  UTIL_DB=$(SP_PNR)/4_place.odb BALANCE_DB=$(SP_PNR)/7_final.odb BALANCE_SPEF=$(SP_PNR)/7_final_slow.spef \
  CLOCK_DEF=$(SP_PNR)/final.def CLOCK_SPEF=$(SP_PNR)/7_final_slow.spef LATENCY_NETLIST=$(SP_PNR)/final.v \
  SCAN_NETLIST=$(SP_PNR)/final.v LATENCY_FIRST_READ=$(RELEASE_FIRST_READ) FOUR_STATE_HS_NETLIST=$(SP_PNR)/final.v \
  FOUR_STATE_SRC=$(SP_SRC)
SP_OWN_CHECKS = $(LP_OWN_CHECKS)
SP_READBACK_VARS = HANDOFF_DIR=$(SP_HANDOFF_DIR) READBACK_DIR=build/handoff_readback_spares \
  READBACK_CONFIG=$(SP_CONFIG) READBACK_NAME=$(DESIGN_NAME)_spares

.PHONY: spares-checks spares-abstract
spares-checks:
	@status=0; for check in $(SP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(SP_CHECK_VARS) $$check || { echo "$$check (spares) failed"; status=1; }; done; \
	  exit $$status

# The base drops into release 1.1's place, so its abstract must be release
# 1.1's byte for byte.
spares-abstract: $(SP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(HS_HANDOFF_DIR)/$(DESIGN_NAME).lef
	cmp $^ && echo "Abstract: $< equals release 1.1's"

# CONTINUOUS INTEGRATION
# The base's lock and design checks, the bad input of the spare-flop reading,
# its flow through placement with the spare stage and the flow checks, the
# proof of its placed netlist and its early sign-off on the placed DEF.
.PHONY: ci-spares
ci-spares: spares-place
	signoff run -j 2 $(SP_CONFIG) --only lock,design --out build/signoff_ci_spares_design
	$(MAKE) --no-print-directory check-equivalence-spares-cases
	$(SP_MAKE) check-flow
	$(SP_MAKE) equiv NETLIST=$(SP_PNR)/4_place.v EQUIV_DIR=build/equiv_spares
	signoff run -j $(CI_CORES) $(SP_CONFIG) --early $(SP_PNR)/4_place.def --out build/signoff_ci_spares_early
