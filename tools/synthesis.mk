# SYNTHESIS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_TOP := siamang_rbf
SYNTH_DIR ?= build/syn
SYNTH_NETLIST := $(SYNTH_DIR)/siamang_rbf.v
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC := constraints/func.sdc
SYNTH_CLOCK_GATING ?= 0
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
    $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib
SYNTH_INPUTS := $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS)
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

.PHONY: synth synth-inputs equiv

synth: $(SYNTH_NETLIST)

# The stamp is rewritten only when the tool version, the list of inputs or the content of one (Liberty included)
# changes, so a touched file or an edit of the bench's part of design.json does not start a new synthesis.
$(SYNTH_STAMP): synth-inputs
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(SYNTH_INPUTS); $(if $(filter 1,$(SYNTH_CLOCK_GATING)),echo clock gating;) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@rm -f $@
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) $(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt_mix.txt

# EQUIVALENCE
# make equiv NETLIST=path proves any netlist of the slice, the synthesized one by default, against the RTL. The checker
# refuses paths through a link and inputs in its working folder, so it runs in the real folder with its inputs in in/.
# scan_out is taken off both sides, since the RTL ties it low and a stitched netlist drives it from the chains.
# The proof leans on the stages of the synthesis that the netlist came from, and with another run's stages it can stay
# open, so EQUIV_HINTS must name that run's folder.
EQUIV_DIR := build/eqcheck
EQUIV_NETLIST = $(or $(NETLIST),$(SYNTH_NETLIST))
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_WALL_S ?= 3600
comma := ,

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@perl -0pe 's/^(module\s+$(SYNTH_TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/m;' \
	    -e 's/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml
