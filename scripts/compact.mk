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

# CONTINUOUS INTEGRATION
# The compact's lock and design checks, its flow through placement with the
# spare stage, the floorplan and flow checks, the proof of its placed netlist
# and its early sign-off on the placed DEF.
.PHONY: ci-compact
ci-compact: compact-place
	signoff run -j 2 $(CP_CONFIG) --only lock,design --out build/signoff_ci_compact_design
	$(CP_MAKE) check-flow
	$(CP_MAKE) equiv NETLIST=$(CP_PNR)/4_place.v EQUIV_DIR=build/equiv_compact
	signoff run -j $(CI_CORES) $(CP_CONFIG) --early $(CP_PNR)/4_place.def --out build/signoff_ci_compact_early

# CLOCK TREE BY REGION
# The compact's tree traced from the root to the leaves for its earliest and
# latest sinks, with the SRAM entries in, before its skew target is judged.
.PHONY: compact-tree-levels
compact-tree-levels: ROUTER_THREADS = 4
compact-tree-levels:
	$(call tree_report,$(CP_PNR),)

# SPARE REPORT AND PICTURE
CP_SPARE_REPORT := $(CP_PNR)/reports/spares.rpt

$(CP_SPARE_REPORT) $(CP_PNR)/7_final_spares.png &: $(CP_PNR)/final.def scripts/spare_report.tcl scripts/spare_picture.py
	@mkdir -p $(CP_PNR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DEF=$< SPARE_REPORT=$(CP_SPARE_REPORT) SPARE_PNG=$(CP_PNR)/7_final_die.png \
	  SPARE_BOXES=$(CP_PNR)/reports/spare_clusters.txt $(VIEWER_RUN) scripts/spare_report.tcl \
	  > $(CP_PNR)/logs/7_spares.log 2>&1 || { tail -20 $(CP_PNR)/logs/7_spares.log; exit 1; }
	$(PYTHON) scripts/spare_picture.py $(CP_PNR)/7_final_die.png $(CP_PNR)/reports/spare_clusters.txt \
	  $(CP_PNR)/7_final_spares.png --die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<)

.PHONY: compact-spares-report
compact-spares-report: $(CP_SPARE_REPORT)
	@cat $(CP_SPARE_REPORT)

# RUN RECORD PICTURE
runs/siamang_rbf_compact_layout.png: $(CP_PNR)/7_final_spares.png
	convert $< -resize 600x -colors 128 $@

# CONGESTION MAP
# Global routing of the tree stage's database, drawn as a heat map.
$(CP_PNR)/5_cts.def: $(CP_PNR)/5_cts.odb scripts/write_def.tcl
	DEF_DB=$< DEF_OUT=$@ $(ROUTER_RUN) scripts/write_def.tcl > $(CP_PNR)/logs/5_cts_def.log 2>&1 \
	  || { tail -20 $(CP_PNR)/logs/5_cts_def.log; exit 1; }

$(CP_PNR)/5_congestion.png: $(CP_PNR)/5_cts.def scripts/congestion_picture.tcl
	$(STAGE_ENV) PNR_DIR=$(CP_PNR) LAYOUT_SETTINGS=$(CP_SETTINGS) CONGESTION_DEF=$< CONGESTION_PNG=$@ \
	  $(VIEWER_RUN) scripts/congestion_picture.tcl > $(CP_PNR)/logs/5_congestion.log 2>&1 \
	  || { tail -20 $(CP_PNR)/logs/5_congestion.log; exit 1; }

runs/siamang_rbf_compact_congestion.png: $(CP_PNR)/5_congestion.png
	convert $< -resize 600x -colors 128 $@
