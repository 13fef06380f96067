# SRAM CLOCKS AND GATING CHECKS
# Not a check: a table for a run record, one corner a run. The SPEF is the
# layout's own for that corner.
CLOCK_REPORT_DB ?= build/pnr/7_final.odb
CLOCK_REPORT_CORNER ?= slow
CLOCK_REPORT_SPEF ?= $(basename $(CLOCK_REPORT_DB))_$(CLOCK_REPORT_CORNER).spef
CLOCK_REPORT_SDC ?= $(SDC_FILE)
CLOCK_REPORT_DIR ?= build/clock_reports/$(CLOCK_REPORT_CORNER)
CLOCK_REPORT_PLATFORM ?= $(or $(CHECK_PLATFORM),$(PLATFORM_DIR))

.PHONY: sram-clocks
sram-clocks: ROUTER_THREADS = 2
sram-clocks:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; PLATFORM_DIR=$(CLOCK_REPORT_PLATFORM) CHECK_DB=$(CLOCK_REPORT_DB) CHECK_SPEF=$(CLOCK_REPORT_SPEF) \
	  CHECK_SDC=$(CLOCK_REPORT_SDC) CHECK_CORNER=$(CLOCK_REPORT_CORNER) $(ROUTER_RUN) scripts/sram_clocks.tcl \
	  > $(CLOCK_REPORT_DIR)/sram_clocks.log 2>&1 || status=1; \
	  grep -h -E '^(SRAM clock|Gating check):|^(PASS|FAIL)$$' $(CLOCK_REPORT_DIR)/sram_clocks.log; \
	  if [ $$status -ne 0 ]; then echo "sram-clocks: failed, see $(CLOCK_REPORT_DIR)/sram_clocks.log"; fi; exit $$status

# TREE LEVELS
# Not a check: the clk tree of the spare-cell base and of release 1.3 traced
# level by level over the base's earliest and latest regions, with the SRAM
# entries, the spare flops, the tree without the SRAM gates on placement
# estimates, and the hold buffers by region from a hold trace at FF. Release
# 1.3 takes the base's region boxes, so both reports trace the same places.
# Only the report is written into each layout's folder.
TREE_BASE ?= build/pnr_spares
TREE_REFERENCE ?= build/pnr_lowpower
TREE_PLATFORM ?= $(CLOCK_REPORT_PLATFORM)

define tree_report
	@mkdir -p $(1)/reports
	@log=$$(mktemp); trace=$$(mktemp); status=0; \
	  PLATFORM_DIR=$(TREE_PLATFORM) CHECK_DB=$(1)/7_final.odb CHECK_SPEF=$(1)/7_final_fast.spef SDC_FILE=$(SDC_FILE) \
	  SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) $(ROUTER_RUN) scripts/hold_trace.tcl > $$trace 2>&1 || status=1; \
	  if [ $$status -eq 0 ]; then \
	    PLATFORM_DIR=$(TREE_PLATFORM) CHECK_DB=$(1)/7_final.odb CHECK_SPEF=$(1)/7_final_slow.spef CHECK_SDC=$(SDC_FILE) \
	    TREE_HOLD_TRACE=$$trace $(2) $(ROUTER_RUN) scripts/tree_levels.tcl > $$log 2>&1 || status=1; \
	  fi; \
	  if [ $$status -eq 0 ]; then grep '^Tree:' $$log > $(1)/reports/tree_levels.rpt; fi; \
	  if [ $$status -ne 0 ]; then tail -n 5 $$trace $$log; echo "tree-levels: $(1) failed"; fi; \
	  rm -f $$log $$trace; exit $$status
	@echo "tree-levels: $(1)/reports/tree_levels.rpt"
endef

.PHONY: tree-levels
tree-levels: ROUTER_THREADS = 4
tree-levels:
	$(call tree_report,$(TREE_BASE),TREE_REFERENCE_DEF=$(TREE_REFERENCE)/final.def \
	  TREE_REFERENCE_NETLIST=$(TREE_REFERENCE)/final.v)
	$(call tree_report,$(TREE_REFERENCE),TREE_EARLY_BOX="$$(sed -n 's/^Tree: regions: early box \(.*\), late box .*/\1/p' \
	  $(TREE_BASE)/reports/tree_levels.rpt)" TREE_LATE_BOX="$$(sed -n 's/^Tree: regions: .*, late box \(.*\)/\1/p' \
	  $(TREE_BASE)/reports/tree_levels.rpt)")
