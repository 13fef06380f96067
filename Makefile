DESIGN_NAME := siamang_rbf
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_NETLIST ?= build/syn/siamang_rbf.v
SDC_FILE ?= constraints/func.sdc
PNR_DIR ?= build/pnr
REPORTS_DIR = $(PNR_DIR)/reports
PYTHON ?= python3
SIGNOFF_CORES ?= 8

-include tools/synthesis.mk
include tools/layout.mk

PNR_NETLIST ?= $(SYNTH_NETLIST)
STAGE_ENV = DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(SDC_FILE) \
  RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(REPORTS_DIR)

.PHONY: ci-flow floorplan pdn scan_swap place reports early-place clean-pnr FORCE
.DELETE_ON_ERROR:

ci-flow: synth floorplan pdn scan_swap place reports

ifeq ($(wildcard tools/synthesis.mk),)
.PHONY: synth
synth:
	@test -f $(SYNTH_NETLIST) || { echo "no synthesis rule and no $(SYNTH_NETLIST)"; exit 1; }
endif

# STAMPS
# A stage reruns only when the content of one of its inputs changes: its
# stamp holds their hashes and is rewritten only when they differ.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(DESIGN_NAME) $(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(PNR_DIR)/logs $(REPORTS_DIR)
	$(STAGE_ENV) $(ROUTER_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }
	@grep -h -E '^(Floorplan|Scan swap|Scan|Place):' $(PNR_DIR)/logs/$(2).log || true
endef

# FLOORPLAN
$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) $(SDC_FILE) flow/config.tcl flow/floorplan.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call run_stage,floorplan,1_floorplan)

floorplan: $(PNR_DIR)/1_floorplan.odb

# POWER GRID
$(PNR_DIR)/2_pdn.stamp: $(PNR_DIR)/1_floorplan.odb flow/config.tcl flow/pdn.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.stamp
	$(call run_stage,pdn,2_pdn)

pdn: $(PNR_DIR)/2_pdn.odb

# SCAN SWAP
$(PNR_DIR)/3_scan.stamp: $(PNR_DIR)/2_pdn.odb flow/config.tcl flow/scan_swap.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/3_scan.stamp
	$(call run_stage,scan_swap,3_scan)

scan_swap: $(PNR_DIR)/3_scan.odb

# PLACEMENT AND SCAN STITCHING
$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_scan.odb $(SDC_FILE) flow/config.tcl flow/place.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def &: $(PNR_DIR)/4_place.stamp
	$(call run_stage,place,4_place)

place: $(PNR_DIR)/4_place.odb

# REPORTS
$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.def flow/picture.tcl
	$(STAGE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER_RUN) flow/picture.tcl > $(PNR_DIR)/logs/4_place_picture.log 2>&1

reports: $(PNR_DIR)/4_place.png $(PNR_DIR)/4_place.def
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/4_place.def
	@cat $(REPORTS_DIR)/4_place_wns.rpt $(REPORTS_DIR)/4_place_utilization.rpt

early-place: $(PNR_DIR)/4_place.def
	signoff run -j $(SIGNOFF_CORES) signoff/$(DESIGN_NAME).toml --early $< --out build/signoff_early_place

clean-pnr:
	rm -rf $(PNR_DIR)

FORCE:
