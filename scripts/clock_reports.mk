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
