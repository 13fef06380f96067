# HANDSHAKE CHANGE
# Release 1.1 is a layout change on the routed database of release 1.0. The
# patches of eco/handshake go onto a copy of the frozen sources, the copy is
# synthesized with the release's script, and the cones of the registers whose
# next state changed are copied into the release database.
HS_DIR ?= build/handshake
HS_SRC := $(HS_DIR)/src
HS_SYN := $(HS_DIR)/syn
HS_PNR ?= build/pnr_handshake
HS_HANDOFF_DIR ?= build/handoff_handshake
HS_BASE_DB := $(PNR_DIR)/7_final.odb
HS_PATCHES := eco/handshake/rtl.patch $(wildcard eco/handshake/bench.patch eco/handshake/four_state.patch) \
  eco/reset/rtl.patch $(wildcard eco/reset/bench.patch)
HS_NETLIST := $(HS_SYN)/siamang_rbf.v
HS_CONES := $(HS_DIR)/cones.tsv
HS_CHANGES := $(HS_DIR)/changes.txt
HS_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

.PHONY: handshake-source handshake-synth handshake-eco handshake-finish handshake-handoff handshake-checks \
  handshake-signoff handshake

handshake: handshake-finish handshake-handoff

# PATCHED COPY
# Files are rewritten only where their content changes.
handshake-source:
	@$(PYTHON) scripts/handshake_source.py $(HS_SRC) $(HS_PATCHES)

handshake-synth: handshake-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(HS_SYN) \
	  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(HS_SRC)/design.json"))["files"]))')"

# CONES
$(HS_DIR)/cones.stamp: handshake-synth $(SYNTH_NETLIST) scripts/eco_cones.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_NETLIST) $(SYNTH_DIR)/registers.tsv $(HS_NETLIST) $(HS_SYN)/registers.tsv scripts/eco_cones.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HS_CONES): $(HS_DIR)/cones.stamp
	$(PYTHON) scripts/eco_cones.py --old $(SYNTH_NETLIST) --old-registers $(SYNTH_DIR)/registers.tsv \
	  --new $(HS_NETLIST) --new-registers $(HS_SYN)/registers.tsv --liberty $(HS_LIBS) \
	  --patch $@ --report $(HS_DIR)/cones.rpt

# LAYOUT CHANGE
# The ECO stage of the flow reads the release database, copies the cones in
# with every kept cell held in place, repairs on extracted wires and routes
# the touched nets again.
$(HS_PNR)/6_eco.stamp: $(HS_BASE_DB) $(HS_CONES) $(SDC_FILE) $(STAGE_INPUTS) flow/eco.tcl flow/eco_patch.tcl FORCE
	$(update_stamp)

$(HS_PNR)/6_eco.odb: $(HS_PNR)/6_eco.stamp
	@mkdir -p $(HS_PNR)/logs $(HS_PNR)/reports
	cp $(REPORTS_DIR)/1_floorplan_pins.txt $(HS_PNR)/reports/
	echo "patch $(HS_CONES)" > $(HS_CHANGES)
	$(STAGE_ENV) RESULTS_DIR=$(HS_PNR) REPORTS_DIR=$(HS_PNR)/reports ECO_INPUT=$(HS_BASE_DB) ECO_CHANGES=$(HS_CHANGES) \
	  ECO_HOLD_PLACEMENT=1 $(ROUTER_RUN) flow/eco.tcl > $(HS_PNR)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(HS_PNR)/logs/6_eco.log; exit 1; }
	@grep -h -E '^ECO' $(HS_PNR)/logs/6_eco.log

handshake-eco: $(HS_PNR)/6_eco.odb

# FINISHING AND VIEWS
# The flow's own finishing and view rules run on the ECO folder, with the
# ECO database taken as it is.
HS_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(HS_PNR) HANDOFF_DIR=$(HS_HANDOFF_DIR) -o $(HS_PNR)/6_eco.odb

handshake-finish: $(HS_PNR)/6_eco.odb
	$(HS_MAKE) finish

handshake-handoff: handshake-finish
	$(HS_MAKE) handoff

# FROZEN LIST
# The sign-off configuration lists the cells that the change removed.
.PHONY: handshake-frozen-check
handshake-frozen-check: $(HS_PNR)/6_eco.odb
	$(PYTHON) scripts/handshake_frozen.py $(HS_PNR)/reports/6_eco_changes.rpt signoff/$(DESIGN_NAME)_handshake.toml --check

# A change report that removed a cell the configuration does not list.
.PHONY: handshake-frozen-check-cases
handshake-frozen-check-cases:
	$(call expect_failure,$(PYTHON) scripts/handshake_frozen.py tests/cases/handshake_changes.rpt \
	  signoff/$(DESIGN_NAME)_handshake.toml --check,handshake_frozen,differs)
