DESIGN_NAME := siamang_rbf
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_NETLIST ?= build/syn/siamang_rbf.v
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
PNR_DIR ?= build/pnr
REPORTS_DIR = $(PNR_DIR)/reports
PYTHON ?= python3
SIGNOFF_CORES ?= 7
# Flags for every sign-off run of make signoff, such as --record.
SIGNOFF_FLAGS ?=

-include tools/synthesis.mk
include tools/layout.mk

PNR_NETLIST ?= $(SYNTH_NETLIST)
FLOORPLAN_PINS ?=
LAYOUT_SETTINGS ?=
# A settings file and every settings file that it sources, as stage inputs.
settings_chain = $(if $(1),$(1) $(call settings_chain,$(addprefix flow/,$(shell sed -n \
  's|^source \[file dirname \[info script\]\]/||p' $(1)))))
SETTINGS_FILES = $(call settings_chain,$(LAYOUT_SETTINGS))
PIN_REFERENCE ?= $(REPORTS_DIR)/1_floorplan_pins.txt
STAGE_ENV = DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(SDC_FILE) \
  SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(REPORTS_DIR) ECO_CHANGES=$(ECO_CHANGES) \
  FLOORPLAN_PINS=$(FLOORPLAN_PINS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

.PHONY: ci-flow floorplan pdn scan_swap place reports early-place cts route eco finish handoff signoff clean-pnr FORCE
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
	@grep -h -E '^(Floorplan|Scan swap|Scan|Place|Clock tree|Route|ECO|Finish|Views):' $(PNR_DIR)/logs/$(2).log || true
endef

# FLOORPLAN
$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) $(SDC_FILE) flow/config.tcl flow/floorplan.tcl $(FLOORPLAN_PINS) $(SETTINGS_FILES) FORCE
	$(update_stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call run_stage,floorplan,1_floorplan)

floorplan: $(PNR_DIR)/1_floorplan.odb

# POWER GRID
$(PNR_DIR)/2_pdn.stamp: $(PNR_DIR)/1_floorplan.odb flow/config.tcl flow/pdn.tcl $(SETTINGS_FILES) FORCE
	$(update_stamp)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.stamp
	$(call run_stage,pdn,2_pdn)

pdn: $(PNR_DIR)/2_pdn.odb

# SCAN SWAP
$(PNR_DIR)/3_scan.stamp: $(PNR_DIR)/2_pdn.odb flow/config.tcl flow/scan_swap.tcl $(SETTINGS_FILES) FORCE
	$(update_stamp)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/3_scan.stamp
	$(call run_stage,scan_swap,3_scan)

scan_swap: $(PNR_DIR)/3_scan.odb

# PLACEMENT AND SCAN STITCHING
$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_scan.odb $(SDC_FILE) flow/config.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl flow/regions.tcl $(SETTINGS_FILES) FORCE
	$(update_stamp)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def $(PNR_DIR)/4_place.v &: $(PNR_DIR)/4_place.stamp
	$(call run_stage,place,4_place)

place: $(PNR_DIR)/4_place.odb

# REPORTS
$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.def flow/picture.tcl
	$(STAGE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER_RUN) flow/picture.tcl > $(PNR_DIR)/logs/4_place_picture.log 2>&1

reports: $(PNR_DIR)/4_place.png $(PNR_DIR)/4_place.def
	$(PYTHON) scripts/check_floorplan.py $(if $(LAYOUT_SETTINGS),--settings $(LAYOUT_SETTINGS) )--floorplan-pins $(PIN_REFERENCE) $(PNR_DIR)/4_place.def
	@cat $(REPORTS_DIR)/4_place_wns.rpt $(REPORTS_DIR)/4_place_utilization.rpt

# CLOCK TREE
STAGE_INPUTS = flow/config.tcl flow/corners.tcl $(SHIFT_SDC_FILE) $(SETTINGS_FILES)

$(PNR_DIR)/5_cts.stamp: $(PNR_DIR)/4_place.odb $(SDC_FILE) $(STAGE_INPUTS) flow/cts.tcl flow/scan.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_cts.stamp
	$(call run_stage,cts,5_cts)

cts: $(PNR_DIR)/5_cts.odb

# ROUTING
$(PNR_DIR)/6_route.stamp: $(PNR_DIR)/5_cts.odb $(SDC_FILE) $(STAGE_INPUTS) flow/route.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/6_route.stamp
	$(call run_stage,route,6_route)

route: $(PNR_DIR)/6_route.odb

# ECO
# Repairs what misses on extracted wires of the routed design, after an
# optional list of changes (ECO_CHANGES), and routes the changes. On a clean
# layout it copies the routed database.
ECO_CHANGES ?=

$(PNR_DIR)/6_eco.stamp: $(PNR_DIR)/6_route.odb $(SDC_FILE) $(STAGE_INPUTS) flow/eco.tcl flow/eco_patch.tcl $(ECO_CHANGES) FORCE
	$(update_stamp)

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.stamp
	$(call run_stage,eco,6_eco)

eco: $(PNR_DIR)/6_eco.odb

# FINISHING
FINAL_FILES = $(addprefix $(PNR_DIR)/,7_final.odb 7_final.def 7_final.v 7_final_slow.spef 7_final_fast.spef)

$(PNR_DIR)/7_final.stamp: $(PNR_DIR)/6_eco.odb $(SDC_FILE) $(STAGE_INPUTS) flow/finish.tcl FORCE
	$(update_stamp)

$(FINAL_FILES) &: $(PNR_DIR)/7_final.stamp
	$(call run_stage,finish,7_final)

$(PNR_DIR)/final.def: $(PNR_DIR)/7_final.def
	cp $< $@

$(PNR_DIR)/final.v: $(PNR_DIR)/7_final.v
	cp $< $@

# The platform ships no SRAM layout, so the SRAMs stay black boxes drawn from
# their LEF, as the sign-off expects of a kit macro without GDS.
KLAYOUT ?= klayout
CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LR]_1x_*.lef) \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

$(PNR_DIR)/final.gds: $(PNR_DIR)/7_final.def flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(LEF_FILES)" \
	  -rd def_file=$< -rd "gds_files=$(CELL_GDS)" -rd 'allow_empty=fakeram.*' -rd out=$@ \
	  > $(PNR_DIR)/logs/7_gds.log 2>&1 || { tail -20 $(PNR_DIR)/logs/7_gds.log; exit 1; }
	@grep -h '^GDS:' $(PNR_DIR)/logs/7_gds.log

$(PNR_DIR)/7_final.png: $(PNR_DIR)/7_final.def flow/picture.tcl
	$(STAGE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER_RUN) flow/picture.tcl > $(PNR_DIR)/logs/7_final_picture.log 2>&1

finish: $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds $(PNR_DIR)/7_final.png
	$(PYTHON) scripts/check_floorplan.py $(if $(LAYOUT_SETTINGS),--settings $(LAYOUT_SETTINGS) )--pins-only --floorplan-pins $(PIN_REFERENCE) $(PNR_DIR)/final.def

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own with one corner loaded,
# so that the fast view does not take the slow clock-to-output times.
HANDOFF_DIR ?= build/handoff
VIEW_ENV = $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .lef .v _ss.lib _tt.lib _ff.lib _slow.spef _fast.spef \
  _func.sdc _shift.sdc)

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_FILES) $(STAGE_INPUTS) flow/views.tcl constraints/func.sdc $(SDC_FILE)
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=$* $(ROUTER_RUN) flow/views.tcl > $(PNR_DIR)/logs/8_views_$*.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/8_views_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc &: \
    $(FINAL_FILES) $(STAGE_INPUTS) flow/views.tcl constraints/func.sdc $(SDC_FILE)
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=abstract $(ROUTER_RUN) flow/views.tcl > $(PNR_DIR)/logs/8_views_abstract.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/8_views_abstract.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc: $(FINAL_FILES) $(STAGE_INPUTS) flow/views.tcl constraints/shift.sdc
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=shift $(ROUTER_RUN) flow/views.tcl > $(PNR_DIR)/logs/8_views_shift.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/8_views_shift.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(PNR_DIR)/7_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(PNR_DIR)/7_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

include scripts/handoff.mk
include scripts/handshake.mk
include scripts/grade.mk
include scripts/lowpower.mk
include scripts/spares.mk
include scripts/line_start.mk
include scripts/compact.mk
include scripts/compact_checks.mk
include scripts/clock_reports.mk

# SIGN-OFF
# Every result is rebuilt as needed, then the full sign-off and the own checks
# run, and each that failed is listed at the end.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)
CHECKS_MK := scripts/checks.mk
-include $(CHECKS_MK)
include scripts/four_state.mk
include scripts/reset_mend.mk
-include tools/equivalence.mk
OWN_CHECKS = $(shell test -f $(CHECKS_MK) && sed -n 's/^\(check-[A-Za-z0-9_-]*\):.*/\1/p' $(CHECKS_MK) | sort -u)
FAILED_LIST = build/signoff/failed.txt

# Release 1.0 is rebuilt first, then the handshake change on its database, the
# 1.1 GHz grade and the low-power derivative from the release 1.1 source, the
# spare-cell base from the derivative's source and the line-start change on
# its database. The six configurations are signed off, and the own checks run
# on every layout.
HS_CONFIG := signoff/$(DESIGN_NAME)_handshake.toml
HS_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_handshake
RELEASE_FIRST_READ := 12
HS_CHECK_VARS = CHECK_DIR=build/scripts_handshake FANOUT_DB=$(HS_PNR)/7_final.odb VT_DESIGN=$(HS_PNR)/final.def \
  BALANCE_DB=$(HS_PNR)/7_final.odb BALANCE_SPEF=$(HS_PNR)/7_final_slow.spef CLOCK_DEF=$(HS_PNR)/final.def \
  CLOCK_SPEF=$(HS_PNR)/7_final_slow.spef LATENCY_NETLIST=$(HS_PNR)/final.v SCAN_NETLIST=$(HS_PNR)/final.v \
  LATENCY_FIRST_READ=$(RELEASE_FIRST_READ)
HS_OWN_CHECKS = check-fanout check-vt check-balance check-clock check-latency check-scan
HS_READBACK_VARS = HANDOFF_DIR=$(HS_HANDOFF_DIR) READBACK_DIR=build/handoff_readback_handshake \
  READBACK_CONFIG=$(HS_CONFIG) READBACK_NAME=$(DESIGN_NAME)_handshake

# The grade's checks run at its period, and its bank read to output latency
# must equal release 1.1's.
GRADE_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_$(GRADE)
GRADE_CHECK_VARS = CHECK_DIR=build/scripts_$(GRADE) FANOUT_DB=$(GRADE_PNR)/7_final.odb VT_DESIGN=$(GRADE_PNR)/final.def \
  UTIL_DB=$(GRADE_PNR)/4_place.odb BALANCE_DB=$(GRADE_PNR)/7_final.odb BALANCE_SPEF=$(GRADE_PNR)/7_final_slow.spef \
  CLOCK_DEF=$(GRADE_PNR)/final.def CLOCK_SPEF=$(GRADE_PNR)/7_final_slow.spef LATENCY_NETLIST=$(GRADE_PNR)/final.v \
  SCAN_NETLIST=$(GRADE_PNR)/final.v CHECK_SDC=$(GRADE_SDC) CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
  LATENCY_FIRST_READ=$(RELEASE_FIRST_READ) FOUR_STATE_HS_NETLIST=$(GRADE_PNR)/final.v
GRADE_OWN_CHECKS = check-fanout check-vt check-util check-balance check-clock check-latency check-scan \
  check-four-state-handshake
GRADE_READBACK_VARS = HANDOFF_DIR=$(GRADE_HANDOFF_DIR) READBACK_DIR=build/handoff_readback_$(GRADE) \
  READBACK_CONFIG=$(GRADE_CONFIG) READBACK_NAME=$(DESIGN_NAME)_$(GRADE)

# RELEASED LAYOUTS
# Release 1.0 and the six layouts with the reset mend (release 1.1, the
# grade, the derivative, the spare-cell base, the line-start change and the
# compact) must rebuild to their final DEFs, and the floorplan of release 1.0
# to the pin list that the later layouts take.
RELEASE_PINS := flow/release_pins.txt

.PHONY: check-release-defs check-release-defs-cases check-release-pins check-release-pins-cases
check-release-defs:
	sha256sum --check --strict signoff/release_defs.sha256

check-release-defs-cases:
	$(call expect_failure,sha256sum --check --strict tests/cases/release_defs_wrong.sha256,release_defs,FAILED)

check-release-pins: $(PNR_DIR)/1_floorplan.odb
	grep -v '^#' $(RELEASE_PINS) | diff - $(REPORTS_DIR)/1_floorplan_pins.txt && echo "Release pins: $(RELEASE_PINS) as floorplanned"

check-release-pins-cases:
	$(call expect_failure,grep -v '^#' tests/cases/release_pins_moved.txt | diff - $(REPORTS_DIR)/1_floorplan_pins.txt,release_pins,^[<>] apb_clk)

# Releases 1.0 and 1.1 are signed off side by side, then the grade and the
# derivative, then the spare-cell base and the line-start change, each run on
# SIGNOFF_CORES cores: three runs at once took more than the machine's 47 GB,
# and the kernel stopped one. The machine's memory in use is sampled over each
# pair (build/signoff/memory.txt).
SIGNOFF_MEMORY = build/signoff/memory.txt

# LS_SIGNOFF_FLAGS=--release and CP_SIGNOFF_FLAGS=--release run the line-start
# change's and the compact's sign-offs with the release bars. The compact's run
# starts once the three pairs have ended and goes on beside the own checks of
# the six others.
LS_SIGNOFF_FLAGS ?=
CP_SIGNOFF_FLAGS ?=
CP_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_compact
CP_SIGNOFF_STATUS = build/signoff/compact.status

# One pair of sign-off runs: labels, configurations and output folders.
define signoff_pair
	@signoff run -j $(SIGNOFF_CORES) $(2) $(SIGNOFF_FLAGS) --out $(3) > build/signoff/$(1).log 2>&1 & first=$$!; \
	  signoff run -j $(SIGNOFF_CORES) $(5) $(SIGNOFF_FLAGS) --out $(6) > build/signoff/$(4).log 2>&1 & second=$$!; \
	  $(PYTHON) scripts/memory_peak.py --label "$(7)" --pid $$first --pid $$second --out $(SIGNOFF_MEMORY) & memory=$$!; \
	  wait $$first || echo "signoff run $(2)" >> $(FAILED_LIST); \
	  wait $$second || echo "signoff run $(5)" >> $(FAILED_LIST); \
	  wait $$memory || echo "memory of $(7)" >> $(FAILED_LIST); \
	  cat build/signoff/$(1).log build/signoff/$(4).log
endef

signoff: synth finish handoff handshake grade-place grade lowpower spares line-start compact
	@mkdir -p build/signoff && rm -f $(FAILED_LIST) $(SIGNOFF_MEMORY) && touch $(FAILED_LIST)
	$(call signoff_pair,base,signoff/$(DESIGN_NAME).toml,$(SIGNOFF_OUT),handshake,$(HS_CONFIG),$(HS_SIGNOFF_OUT),release 1.0 and 1.1)
	$(call signoff_pair,grade,$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),lowpower,$(LP_CONFIG),$(LP_SIGNOFF_OUT),grade and derivative)
	$(call signoff_pair,spares,$(SP_CONFIG),$(SP_SIGNOFF_OUT),line_start,$(LS_CONFIG) $(LS_SIGNOFF_FLAGS),$(LS_SIGNOFF_OUT),spare-cell base and line-start change)
	@rm -f $(CP_SIGNOFF_STATUS); { signoff run -j $(SIGNOFF_CORES) $(CP_CONFIG) $(SIGNOFF_FLAGS) $(CP_SIGNOFF_FLAGS) --out $(CP_SIGNOFF_OUT) \
	    > build/signoff/compact.log 2>&1 & run=$$!; \
	  $(PYTHON) scripts/memory_peak.py --label "compact, beside the own checks" --pid $$run --out $(SIGNOFF_MEMORY) & memory=$$!; \
	  wait $$run; echo $$? > $(CP_SIGNOFF_STATUS).new; wait $$memory || echo "memory of the compact" >> $(FAILED_LIST); \
	  mv $(CP_SIGNOFF_STATUS).new $(CP_SIGNOFF_STATUS); } &
	@for check in check-release-defs check-release-defs-cases check-release-pins check-release-pins-cases $(OWN_CHECKS) handoff-readback handoff-readback-cases \
	    check-equivalence check-equivalence-cases; do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(FAILED_LIST); done
	@for check in $(HS_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(HS_CHECK_VARS) $$check || echo "$$check (handshake)" >> $(FAILED_LIST); done
	@for check in check-four-state-handshake check-four-state-handshake-cases handshake-frozen-check \
	    handshake-frozen-check-cases check-reset-mend-cases \
	    check-equivalence-handshake; do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(FAILED_LIST); done
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(HS_READBACK_VARS) handoff-readback || echo "handoff-readback (handshake)" >> $(FAILED_LIST)
	@for check in $(GRADE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(GRADE_CHECK_VARS) $$check || echo "$$check (grade)" >> $(FAILED_LIST); done
	@$(MAKE) --no-print-directory check-equivalence-grade || echo check-equivalence-grade >> $(FAILED_LIST)
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(GRADE_READBACK_VARS) handoff-readback || echo "handoff-readback (grade)" >> $(FAILED_LIST)
	@for check in $(LP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(LP_CHECK_VARS) $$check || echo "$$check (lowpower)" >> $(FAILED_LIST); done
	@for check in check-equivalence-lowpower check-equivalence-gates-cases check-equivalence-lowpower-release \
	    check-equivalence-lowpower-gated \
	    lowpower-abstract lowpower-abstract-cases; do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(FAILED_LIST); done
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(LP_READBACK_VARS) handoff-readback || echo "handoff-readback (lowpower)" >> $(FAILED_LIST)
	@for check in $(SP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(SP_CHECK_VARS) $$check || echo "$$check (spares)" >> $(FAILED_LIST); done
	@for check in check-equivalence-spares check-equivalence-spares-cases spares-abstract; do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(FAILED_LIST); done
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(SP_READBACK_VARS) handoff-readback || echo "handoff-readback (spares)" >> $(FAILED_LIST)
	@for check in $(LS_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(LS_CHECK_VARS) $$check || echo "$$check (line_start)" >> $(FAILED_LIST); done
	@for check in check-equivalence-line-start line-start-abstract line-start-masks; do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(FAILED_LIST); done
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(LS_READBACK_VARS) handoff-readback || echo "handoff-readback (line_start)" >> $(FAILED_LIST)
	@for check in $(CP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(CP_CHECK_VARS) $$check || echo "$$check (compact)" >> $(FAILED_LIST); done
	@for check in check-equivalence-compact compact-skew-limit-cases; do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(FAILED_LIST); done
	@$(MAKE) --no-print-directory -f scripts/handoff.mk $(CP_READBACK_VARS) handoff-readback || echo "handoff-readback (compact)" >> $(FAILED_LIST)
	@while [ ! -f $(CP_SIGNOFF_STATUS) ]; do sleep 10; done; cat build/signoff/compact.log; \
	  [ "$$(cat $(CP_SIGNOFF_STATUS))" = 0 ] || echo "signoff run $(CP_CONFIG)" >> $(FAILED_LIST)
	@cat $(SIGNOFF_MEMORY)
	@if [ -s $(FAILED_LIST) ]; then echo "Failed:"; sed 's/^/  /' $(FAILED_LIST); exit 1; fi
	@echo "Sign-off runs and own checks passed"

early-place: $(PNR_DIR)/4_place.def
	signoff run -j $(SIGNOFF_CORES) signoff/$(DESIGN_NAME).toml --early $< --out build/signoff_early_place

clean-pnr:
	rm -rf $(PNR_DIR)

FORCE:

# FLOW CHECKS
# Each mode's constraints are read alone on the placed database: an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply pin fails the stage.
FLOW_CHECK_SDCS = $(SDC_FILE) $(SHIFT_SDC_FILE)

check-flow: $(PNR_DIR)/4_place.odb
	@mkdir -p $(PNR_DIR)/logs
	@for sdc in $(FLOW_CHECK_SDCS); do \
	  log=$(PNR_DIR)/logs/check_$$(basename $$sdc .sdc).log; \
	  CHECK_DB=$< CHECK_SDC=$$sdc $(STAGE_ENV) $(ROUTER_RUN) flow/checks.tcl > $$log 2>&1; status=$$?; \
	  grep -h '^Check:' $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# CONTINUOUS INTEGRATION
CI_CORES ?= 5

# The function checks of release 1.0 and release 1.1 run side by side, and the
# grade's flow through placement runs beside both.
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-base ci-bench ci-early ci-grade ci-lowpower check-flow
ci: handshake-source grade-source lowpower-source spares-source line-start-source compact-source
	@mkdir -p build
	@status=0; \
	  { $(MAKE) --no-print-directory ci-grade && $(MAKE) --no-print-directory ci-lowpower; } > build/ci_grade.log 2>&1 & grade=$$!; \
	  { $(MAKE) --no-print-directory ci-line-start && $(MAKE) --no-print-directory ci-spares; } > build/ci_spares.log 2>&1 & spares=$$!; \
	  $(MAKE) --no-print-directory ci-compact > build/ci_compact.log 2>&1 & compact=$$!; \
	  $(MAKE) --no-print-directory ci-base || status=1; \
	  wait $$grade || { status=1; echo "ci-grade or ci-lowpower failed"; }; \
	  wait $$spares || { status=1; echo "ci-line-start or ci-spares failed"; }; \
	  wait $$compact || { status=1; echo "ci-compact failed"; }; \
	  cat build/ci_grade.log build/ci_spares.log build/ci_compact.log; exit $$status

ci-base: ci-bench ci-flow check-flow check-cases handshake-frozen-check-cases check-reset-mend-cases
	$(MAKE) equiv NETLIST=$(PNR_DIR)/4_place.v
	$(MAKE) ci-early

ci-bench: handshake-source
	@mkdir -p build
	@status=0; \
	  signoff run -j $(CI_CORES) signoff/$(DESIGN_NAME).toml --only $(CI_CHECKS) --out build/signoff_ci_bench \
	    > build/signoff_ci_bench.log 2>&1 & base=$$!; \
	  signoff run -j $(CI_CORES) $(HS_CONFIG) --only $(CI_CHECKS) --out build/signoff_ci_handshake_bench \
	    > build/signoff_ci_handshake_bench.log 2>&1 & handshake=$$!; \
	  wait $$base || status=1; wait $$handshake || status=1; \
	  cat build/signoff_ci_bench.log build/signoff_ci_handshake_bench.log; exit $$status

ci-early: $(PNR_DIR)/4_place.def
	signoff run -j $(CI_CORES) signoff/$(DESIGN_NAME).toml --early $< --out build/signoff_ci_early

# The grade's lock and design checks, its flow through placement with the
# flow checks and the proof of the placed netlist, and its early sign-off on
# the placed DEF. The lock runs with the design checks, since a run whose
# only check has no locked files beside the checkout to compare judges
# nothing and fails.
ci-grade: grade-place
	signoff run -j 2 $(GRADE_CONFIG) --only lock,design --out build/signoff_ci_grade_design
	$(GRADE_MAKE) check-flow
	$(GRADE_MAKE) equiv NETLIST=$(GRADE_PNR)/4_place.v EQUIV_DIR=build/equiv_$(GRADE)
	signoff run -j $(CI_CORES) $(GRADE_CONFIG) --early $(GRADE_PNR)/4_place.def --out build/signoff_ci_grade_early

# RUN RECORD PICTURE
# The committed layout picture is the final picture scaled down to 600 pixels.
runs/siamang_rbf_layout.png: $(PNR_DIR)/7_final.png
	convert $< -resize 600x -colors 128 $@
