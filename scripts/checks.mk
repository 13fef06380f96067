# OWN CHECKS
include tools/sim.mk

CHECK_DIR := build/scripts
PYTHON ?= python3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MODELS := $(CHECK_DIR)/cells/asap7_cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv

FANOUT_DB ?= build/pnr/7_final.odb
VT_DESIGN ?= build/pnr/final.def
UTIL_DB ?= build/pnr/4_place.odb
UTIL_QUARTER_LIMIT ?=
UTIL_REGION_LIMIT ?=
BALANCE_DB ?= build/pnr/7_final.odb
BALANCE_CLOCK_TREE ?= 1
BALANCE_SPEF ?= build/pnr/7_final_slow.spef
CLOCK_DEF ?= build/pnr/final.def
CLOCK_SPEF ?= build/pnr/7_final_slow.spef
LATENCY_NETLIST ?= build/pnr/final.v
FOUR_STATE_NETLIST ?= build/syn/siamang_rbf.v
SCAN_NETLIST ?= build/pnr/final.v
CHECK_PERIOD_NS ?= 1.0
CHECK_SDC ?= constraints/func.sdc
LATENCY_FIRST_READ ?=

.PHONY: checks check-fanout check-vt check-util check-balance check-clock check-latency check-four-state check-scan

checks: check-fanout check-vt check-util check-balance check-clock check-latency check-four-state check-scan

# LOG AND VERDICT
# A simulation writes its own log as NAME.sim beside the check's NAME.log.
define run_check
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$(2).sim
	@status=0; $(1) > $(CHECK_DIR)/$(2).log 2>&1 || status=1; \
	  grep -h -E '$(3)|^(PASS|FAIL)$$' $(CHECK_DIR)/$(2).log $$(ls $(CHECK_DIR)/$(2).sim 2>/dev/null); \
	  if [ $$status -ne 0 ]; then echo "$(2): failed, see $(CHECK_DIR)/$(2).log"; fi; exit $$status
endef

check-fanout check-util check-balance check-clock check-cases hold-report hold-trace: ROUTER_THREADS = 2

# NETLIST AND DATABASE CHECKS
check-fanout: $(FANOUT_DB)
	$(call run_check,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$< $(ROUTER_RUN) scripts/fanout_check.tcl,fanout,^Fanout:)

check-vt: $(VT_DESIGN)
	$(call run_check,$(PYTHON) scripts/vt_share.py $<,vt_share,^VT share:)

check-util: $(UTIL_DB)
	$(call run_check,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$< UTILIZATION_QUARTER_LIMIT=$(UTIL_QUARTER_LIMIT) \
	  UTILIZATION_REGION_LIMIT=$(UTIL_REGION_LIMIT) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  $(ROUTER_RUN) scripts/utilization.tcl,utilization,^Utilization:)

check-balance: $(BALANCE_DB)
	$(call run_check,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$< CHECK_CLOCK_TREE=$(BALANCE_CLOCK_TREE) \
	  CHECK_SPEF=$(BALANCE_SPEF) CHECK_SDC=$(CHECK_SDC) $(ROUTER_RUN) scripts/stage_balance.tcl,stage_balance,^Balance:)

check-clock: $(CLOCK_DEF)
	$(call run_check,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=$< CHECK_SPEF=$(CLOCK_SPEF) CHECK_SDC=$(CHECK_SDC) \
	  $(ROUTER_RUN) scripts/clock_tree.tcl,clock_tree,^Clock tree:)

# SIMULATIONS
$(CHECK_DIR)/cells/asap7_cells.v: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $@

check-four-state: $(FOUR_STATE_NETLIST) $(CHECK_MODELS)
	$(call run_check,$(SIMULATE) four_state_reset_tb $(CHECK_DIR)/four_state_rtl.sim $(CHECK_MODELS) $(CHECK_RTL) \
	  tests/four_state_reset_tb.sv +period_ns=$(CHECK_PERIOD_NS),four_state_rtl,^four-state:|ERROR)
	$(call run_check,$(SIMULATE) four_state_reset_tb $(CHECK_DIR)/four_state_netlist.sim $(CHECK_MODELS) $< \
	  tests/four_state_reset_tb.sv +period_ns=$(CHECK_PERIOD_NS),four_state_netlist,^four-state:|ERROR)

# The latency run starts from a random state, and its log is judged afterwards.
# A speed grade must show the release's cycles from a first read to the port.
check-latency: $(LATENCY_NETLIST) $(CHECK_MODELS)
	$(call run_check,$(SIMULATE_RANDOM) latency_tb $(CHECK_DIR)/latency.sim $(CHECK_MODELS) $< tests/latency_tb.sv \
	  +period_ns=$(CHECK_PERIOD_NS) && $(PYTHON) scripts/latency_check $(CHECK_DIR)/latency.sim \
	  $(if $(LATENCY_FIRST_READ),--first-read $(LATENCY_FIRST_READ)),latency,^Latency:)

check-scan: $(SCAN_NETLIST) $(CHECK_MODELS)
	$(call run_check,$(PYTHON) scripts/scan_chains.py $< $(CHECK_DIR)/scan_chains.txt,scan_chains,^Scan chains: [0-9]|broken|differ|no chain)
	$(call run_check,$(SIMULATE) scan_shift_tb $(CHECK_DIR)/scan_shift.sim $(CHECK_MODELS) $< tests/scan_shift_tb.sv \
	  +chains=$(CHECK_DIR)/scan_chains.txt,scan_shift,^scan shift:|ERROR)

# PORT LIST
# The compact derivative must keep release 1.1's ports: names, directions and
# widths, in any order.
PORTS_REFERENCE ?= build/pnr_handshake/final.v
PORTS_NETLIST ?= build/pnr_compact/final.v

.PHONY: check-ports check-ports-cases
check-ports: $(PORTS_REFERENCE) $(PORTS_NETLIST)
	$(call run_check,$(PYTHON) scripts/port_list.py $(PORTS_REFERENCE) $(PORTS_NETLIST),port_list,^Ports:)

check-ports-cases: $(PORTS_REFERENCE)
	$(call expect_failure,$(PYTHON) scripts/port_list.py $(PORTS_REFERENCE) tests/cases/ports_changed.v,port_list,^Ports: [^ ]+ (width|direction))

# BAD INPUTS
# Each own check runs on an input of tests/cases that breaks its rule, and
# must fail on it. The utilization check runs on the placed database against
# a band that it does not meet, and on a rectangle that holds little but its
# macros, which starts far below its band and fails a region limit of 0 %.
CASES_DIR := $(CHECK_DIR)/cases

define expect_failure
	@mkdir -p $(CASES_DIR)
	@if $(1) > $(CASES_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input, see $(CASES_DIR)/$(2).log"; exit 1; fi
	@grep -h -E '$(3)' $(CASES_DIR)/$(2).log | head -5
	@grep -q -E '$(3)' $(CASES_DIR)/$(2).log || { echo "$(2): failed without its message, see $(CASES_DIR)/$(2).log"; exit 1; }
	@echo "$(2): fails on its bad input, as it must"
endef

.PHONY: check-cases
check-cases: $(UTIL_DB)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) $(PYTHON) scripts/check_floorplan.py --pins-only \
	  --floorplan-pins tests/cases/notch_pins_floorplan.txt tests/cases/notch_pins.def,floorplan_pins,^FAIL)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) $(PYTHON) scripts/check_floorplan.py --settings flow/compact.tcl \
	  tests/cases/rectangle_pins.def,floorplan_rectangle_pins,^FAIL .*ports on their edges)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(UTIL_DB) UTILIZATION_BAND="40 45" \
	  $(ROUTER_RUN) scripts/utilization.tcl,utilization_band,^Utilization: the L core starts)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=tests/cases/rectangle_pins.def LAYOUT_SETTINGS=flow/compact.tcl \
	  $(ROUTER_RUN) scripts/utilization.tcl,utilization_rectangle_band,^Utilization: the rectangular core starts)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=tests/cases/rectangle_pins.def LAYOUT_SETTINGS=flow/compact.tcl \
	  UTILIZATION_REGION_LIMIT=0 $(ROUTER_RUN) scripts/utilization.tcl,utilization_region_limit,^Utilization: above)
	$(call expect_failure,$(PYTHON) scripts/vt_share.py tests/cases/vt_slvt_heavy.v,vt_share,SLVT|FAIL)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_NETLIST=tests/cases/fanout_long.v CHECK_TOP=fanout_long \
	  $(ROUTER_RUN) scripts/fanout_check.tcl,fanout,^Fanout:.*(over|above|FAIL)|^FAIL)
	$(call expect_failure,PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_NETLIST=tests/cases/stage_unbalanced.v \
	  CHECK_TOP=stage_unbalanced CHECK_SDC=tests/cases/stage_unbalanced.sdc $(ROUTER_RUN) scripts/stage_balance.tcl,stage_balance,^Balance:.*|^FAIL)
	$(PYTHON) scripts/latency_check --self-test $(CASES_DIR)/latency > $(CASES_DIR)/latency_self_test.log
	@tail -1 $(CASES_DIR)/latency_self_test.log

# The path and power tables stop on a report cut short, rather than print
# what was read before the cut.
.PHONY: check-worst-paths-cases check-power-parts-cases check-quiet-registers-cases
check-worst-paths-cases:
	$(call expect_failure,$(PYTHON) scripts/worst_paths.py --report tests/cases/timing_report_truncated.txt,worst_paths,^worst paths:.*truncated)

check-power-parts-cases:
	$(call expect_failure,$(PYTHON) scripts/power_parts.py tests/cases/power_truncated,power_parts,^power parts:.*cannot read)

check-quiet-registers-cases:
	$(call expect_failure,$(PYTHON) scripts/quiet_registers.py tests/cases/quiet_activity_unparsed.tcl tests/cases/quiet_activity_unparsed.tcl tests/cases/quiet_activity_unparsed.tcl,quiet_registers,^quiet registers:.*cannot read)

# WORST PATHS AND POWER BY PART
# Not checks: tables for a run record from one sign-off run folder, or two for
# the power table.
WORST_PATHS_RUN ?= $(SIGNOFF_OUT)
POWER_PARTS_RUNS ?= $(SIGNOFF_OUT) $(HS_SIGNOFF_OUT)
POWER_PARTS_LIMITS ?=

.PHONY: worst-paths power-parts
worst-paths:
	@$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_RUN)

power-parts:
	@$(PYTHON) scripts/power_parts.py $(POWER_PARTS_RUNS) $(addprefix --limits ,$(POWER_PARTS_LIMITS))

# HOLD BUFFER REPORT
# Not a check: counts the hold buffers of a database by path class.
HOLD_DB ?= build/pnr/7_final.odb

.PHONY: hold-report
hold-report: $(HOLD_DB)
	@mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$< $(ROUTER_RUN) scripts/hold_classes.tcl > $(CHECK_DIR)/hold_classes.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/hold_classes.log; exit 1; }
	@grep -h '^Hold buffers:' $(CHECK_DIR)/hold_classes.log

# HOLD BUFFER TRACE
# Not a check: the worst hold path behind each hold buffer chain at the fast
# corner on extracted wires, and what makes the chain necessary.
HOLD_SPEF ?= $(HOLD_DB:.odb=_fast.spef)

.PHONY: hold-trace
hold-trace: $(HOLD_DB) $(HOLD_SPEF)
	@mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$< CHECK_SPEF=$(HOLD_SPEF) SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(ROUTER_RUN) scripts/hold_trace.tcl > $(CHECK_DIR)/hold_trace.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/hold_trace.log; exit 1; }
	@grep -h '^Hold trace:' $(CHECK_DIR)/hold_trace.log
