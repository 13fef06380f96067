# 1.1 GHZ GRADE
# The release 1.1 source, the handshake change included, implemented in full
# at 0.909 ns in folders of its own. The stage scripts are the release's, and
# the grade differs only in its constraints (the period), its design
# description and the pins, which it takes from release 1.0's list. Its SRAM
# power is read by the sign-off from the grade's limits.
GRADE := 1100mhz
GRADE_PERIOD_NS := 0.909
GRADE_SDC := constraints/func_$(GRADE).sdc
GRADE_DIR ?= build/grade_$(GRADE)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SYN := $(GRADE_DIR)/syn
GRADE_PNR ?= build/pnr_$(GRADE)
GRADE_HANDOFF_DIR ?= build/handoff_$(GRADE)
GRADE_CONFIG := signoff/$(DESIGN_NAME)_$(GRADE).toml

GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYN) SYNTH_SDC=$(GRADE_SDC) SDC_FILE=$(GRADE_SDC) \
  SYNTH_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')" \
  PNR_DIR=$(GRADE_PNR) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) FLOORPLAN_PINS=$(RELEASE_PINS) PIN_REFERENCE=$(RELEASE_PINS)

.PHONY: grade-source grade-synth grade-place grade-finish grade-handoff grade

grade: grade-finish grade-handoff

grade-source: handshake-source
	@$(PYTHON) scripts/grade_design.py $(HS_SRC)/design.json $(GRADE_DESIGN) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC)

grade-synth: grade-source
	@$(GRADE_MAKE) synth

grade-place: grade-source
	@$(GRADE_MAKE) place reports

grade-finish: grade-source
	@$(GRADE_MAKE) finish

grade-handoff: grade-finish
	@$(GRADE_MAKE) handoff

# RUN RECORD PICTURE
runs/siamang_rbf_$(GRADE)_layout.png: $(GRADE_PNR)/7_final.png
	convert $< -resize 600x -colors 128 $@
