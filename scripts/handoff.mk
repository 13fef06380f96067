# HAND-OFF READ-BACK
# Each view is read back with the open tools as the chip would read it. The
# rules name the hand-off files as plain prerequisites, so this include also
# runs alone (make -f scripts/handoff.mk) on views that are already built.
DESIGN_NAME ?= siamang_rbf
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR ?= build/handoff
READBACK_DIR ?= build/handoff_readback
PYTHON ?= python3
READBACK_OPENROAD ?= openroad
READBACK_STA ?= sta
READBACK_THREADS ?= 2
READBACK_KLAYOUT ?= klayout

HANDOFF_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_FUNC_SDC ?= $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func.sdc
HANDOFF_SHIFT_SDC ?= $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_shift.sdc
HANDOFF_SLOW_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef
HANDOFF_FAST_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_fast.spef
HANDOFF_LIB_DIR ?= $(HANDOFF_DIR)
HANDOFF_GDS ?= $(HANDOFF_DIR)/$(DESIGN_NAME).gds
READBACK_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
READBACK_CONFIG ?= signoff/$(DESIGN_NAME).toml
READBACK_RECORD ?= runs/signoff.csv
READBACK_NAME ?= $(DESIGN_NAME)
READBACK_VIEWS ?= ss tt ff
READBACK_MODES ?= func shift

# OUTLINE
# The abstract is held to the outline that the layout settings set last, the
# release's L unless they name another. A rectangle is also held to the die of
# the layout's DEF and to a pin map of name patterns and edges.
READBACK_SETTINGS ?=
READBACK_OUTLINE ?= $(lastword L $(shell sed -n 's/^set outline *\([A-Za-z]*\).*/\1/p' flow/config.tcl $(READBACK_SETTINGS) 2>/dev/null))
READBACK_DIE_DEF ?=
READBACK_PIN_EDGES ?=

READBACK_REPORTS = $(READBACK_DIR)/lef.rpt $(READBACK_DIR)/gds.rpt $(addprefix $(READBACK_DIR)/liberty_,$(addsuffix .rpt,$(READBACK_VIEWS))) \
  $(addprefix $(READBACK_DIR)/timing_,$(addsuffix .rpt,$(READBACK_MODES)))

.PHONY: handoff-readback

# A step keeps its whole log; its report holds only the read-back's own lines
# and is written only when the step passed. An object that a view names but the
# tool does not find is only a warning there, so the log is searched for it.
READBACK_MISSING = WARNING STA-[0-9]+\] (pin|port|instance|net|clock|cell|lib cell|library) .* not found\.$$
define readback_step
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; $(1) > $(@:.rpt=.log) 2>&1 || status=1; \
	  if grep -q -E '$(READBACK_MISSING)' $(@:.rpt=.log); then status=1; fi; \
	  grep -h -E '^(Ports|LEF|GDS|Liberty|Timing):|$(READBACK_MISSING)' $(@:.rpt=.log) > $@.part; \
	  if [ $$status -ne 0 ]; then \
	    cat $@.part; grep -h -E 'ERROR|Error' $(@:.rpt=.log) | head -5; rm -f $@.part; \
	    echo "$(@F:.rpt=): failed, see $(@:.rpt=.log)"; exit 1; \
	  fi; \
	  mv $@.part $@
endef

# PORTS
$(READBACK_DIR)/ports.rpt: $(HANDOFF_NETLIST) $(HANDOFF_FUNC_SDC) $(READBACK_CONFIG) scripts/handoff_ports.py
	$(call readback_step,$(PYTHON) scripts/handoff_ports.py $(HANDOFF_NETLIST) $(HANDOFF_FUNC_SDC) $(READBACK_CONFIG) \
	  --design $(DESIGN_NAME) --ports $(READBACK_DIR)/ports.txt --wrapper $(READBACK_DIR)/host.v)

# ABSTRACT
$(READBACK_DIR)/lef.rpt: $(HANDOFF_LEF) $(READBACK_TECH_LEF) $(READBACK_DIR)/ports.rpt scripts/handoff_lef.tcl \
    $(READBACK_SETTINGS) $(READBACK_DIE_DEF)
	$(call readback_step,DESIGN_NAME=$(DESIGN_NAME) READBACK_TECH_LEF=$(READBACK_TECH_LEF) READBACK_LEF=$< \
	  READBACK_PORTS=$(READBACK_DIR)/ports.txt READBACK_OUTLINE=$(READBACK_OUTLINE) READBACK_DIE_DEF=$(READBACK_DIE_DEF) \
	  READBACK_PIN_EDGES='$(READBACK_PIN_EDGES)' $(READBACK_OPENROAD) -threads 1 -no_splash -exit scripts/handoff_lef.tcl)

# LAYOUT
# The SRAMs have no layout in the platform, so their cells stay empty in the
# GDS and are listed for the chip to fill.
$(READBACK_DIR)/gds.rpt: $(HANDOFF_GDS) $(HANDOFF_LEF) scripts/handoff_gds.py
	$(call readback_step,$(READBACK_KLAYOUT) -zz -r scripts/handoff_gds.py -rd gds=$(HANDOFF_GDS) -rd lef=$(HANDOFF_LEF) \
	  -rd design=$(DESIGN_NAME) -rd 'allow_empty=fakeram.*')

# LIBERTY
$(READBACK_DIR)/liberty_%.rpt: $(HANDOFF_LIB_DIR)/$(DESIGN_NAME)_%.lib $(READBACK_DIR)/ports.rpt scripts/handoff_liberty.tcl
	$(call readback_step,DESIGN_NAME=$(DESIGN_NAME) READBACK_VIEW=$* READBACK_LIB=$< \
	  READBACK_PORTS=$(READBACK_DIR)/ports.txt READBACK_HOST=$(READBACK_DIR)/host.v \
	  $(READBACK_STA) -no_splash -exit scripts/handoff_liberty.tcl)

# TIMING
# The cell views come from the platform as in the flow, so both modes are timed
# on exactly the libraries that the layout was closed with.
$(READBACK_DIR)/timing_%.rpt: $(HANDOFF_NETLIST) $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_%.sdc $(HANDOFF_SLOW_SPEF) \
    $(HANDOFF_FAST_SPEF) $(READBACK_DIR)/ports.rpt scripts/handoff_timing.tcl flow/config.tcl flow/corners.tcl
	$(call readback_step,FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) READBACK_MODE=$* \
	  READBACK_NETLIST=$(HANDOFF_NETLIST) READBACK_SDC=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$*.sdc \
	  READBACK_SLOW_SPEF=$(HANDOFF_SLOW_SPEF) READBACK_FAST_SPEF=$(HANDOFF_FAST_SPEF) \
	  READBACK_PORTS=$(READBACK_DIR)/ports.txt $(READBACK_OPENROAD) -threads $(READBACK_THREADS) -no_splash -exit scripts/handoff_timing.tcl)

# SUMMARY
# Every step runs, even after one has failed, and the summary lists each that
# failed with its faults. The target fails if any step did.
READBACK_VIEW_FILES = $(HANDOFF_NETLIST) $(HANDOFF_LEF) \
  $(addprefix $(HANDOFF_LIB_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(READBACK_VIEWS))) \
  $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) $(HANDOFF_SLOW_SPEF) $(HANDOFF_FAST_SPEF) $(HANDOFF_GDS)

.PHONY: handoff-readback-steps
handoff-readback-steps: $(READBACK_DIR)/ports.rpt $(READBACK_REPORTS)

handoff-readback: $(READBACK_VIEW_FILES)
	@rm -f $(READBACK_DIR)/summary.txt; status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k handoff-readback-steps || status=1; \
	  $(PYTHON) scripts/handoff_summary.py --reports $(READBACK_DIR) --record $(READBACK_RECORD) --name $(READBACK_NAME) \
	    --steps ports lef gds $(addprefix liberty_,$(READBACK_VIEWS)) $(addprefix timing_,$(READBACK_MODES)) \
	    --views $(READBACK_VIEW_FILES) --output $(READBACK_DIR)/summary.txt || status=1; \
	  cat $(READBACK_DIR)/summary.txt; exit $$status

# BAD INPUTS
# Each step must fail on its bad input in tests/cases, and with the fault that
# the input was made for.
define readback_case
	@rm -rf build/hb_case_$(1) && mkdir -p build/hb_case_$(1)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) READBACK_DIR=build/hb_case_$(1) $(2) \
	    build/hb_case_$(1)/$(3).rpt > build/hb_case_$(1)/make.log 2>&1; then \
	  echo "$(1): passed on its bad input"; exit 1; fi
	@grep -q -E '$(4)' build/hb_case_$(1)/$(3).log || { echo "$(1): failed, but not with the fault expected"; exit 1; }
	@echo "$(1): fails on its bad input, as it must"
endef

SMALL_CASE = HANDOFF_NETLIST=tests/cases/handoff_small.v HANDOFF_FUNC_SDC=tests/cases/handoff_small.sdc

# A rectangle whose psum_in_valid pin sits on the east edge, where the pin map
# asks for the west.
RECTANGLE_CASE = HANDOFF_LEF=tests/cases/handoff_rectangle_pin_east.lef READBACK_OUTLINE=rectangle \
  READBACK_DIE_DEF=tests/cases/handoff_rectangle_die.def \
  READBACK_PIN_EDGES='clk south rst_n south line_start south psum_in_* west psum_out_* east'
L_AS_RECTANGLE = HANDOFF_LEF=tests/cases/handoff_pin_missing.lef
DIE_OF_L = READBACK_DIE_DEF=tests/cases/notch_pins.def

.PHONY: handoff-readback-cases
handoff-readback-cases:
	$(call readback_case,lef,$(SMALL_CASE) HANDOFF_LEF=tests/cases/handoff_pin_missing.lef,lef,port psum_in_valid of the netlist has no pin)
	$(call readback_case,gds,HANDOFF_LEF=tests/cases/handoff_box_wrong.lef,gds,box differs from the abstract)
	$(call readback_case,liberty_arcs,$(SMALL_CASE) HANDOFF_LIB_DIR=tests/cases,liberty_arc_missing,line_start .*has no hold arc)
	$(call readback_case,liberty_truncated,$(SMALL_CASE) HANDOFF_LIB_DIR=tests/cases,liberty_truncated,syntax error)
	$(call readback_case,rectangle_pin_edge,$(SMALL_CASE) $(RECTANGLE_CASE),lef,pin psum_in_valid lies on the east edge)
	$(call readback_case,rectangle_notch,$(SMALL_CASE) $(RECTANGLE_CASE) $(L_AS_RECTANGLE),lef,show a notch)
	$(call readback_case,rectangle_die,$(SMALL_CASE) $(RECTANGLE_CASE) $(DIE_OF_L),lef,differs from the die)
	$(call readback_case,rectangle_pin_map,$(SMALL_CASE) $(RECTANGLE_CASE) READBACK_PIN_EDGES=,lef,no pin map)
	$(call readback_case,timing,HANDOFF_SDC_DIR=tests/cases HANDOFF_FUNC_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc,timing_bad_reference,no_such_register.* not found)
