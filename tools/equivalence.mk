# REGISTER-BY-REGISTER EQUIVALENCE
# make check-equivalence proves a final netlist against the RTL that a design file lists, one register pair at a
# time and without hints, so it holds for a netlist whose cones come from more than one synthesis. The reference is
# the word-level design as read by a fresh run of the release synthesis script. Only exit 0 of the checker with every
# point compared passes. The checker refuses paths through a link, so it runs in the resolved folder.
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQUIV_CHECK_TOP := siamang_rbf
EQUIV_CHECK_NETLIST ?= build/pnr/final.v
EQUIV_CHECK_DESIGN ?= design.json
EQUIV_CHECK_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(EQUIV_CHECK_DESIGN) 2>/dev/null)
EQUIV_CHECK_SDC ?= constraints/func.sdc
EQUIV_CHECK_DIR ?= build/equivalence/base
EQUIV_CHECK_REFERENCE ?= $(EQUIV_CHECK_DIR)/reference
EQUIV_CHECK_WALL_S ?= 1800
EQUIV_CHECK_THREADS ?= 4
EQUIV_CHECK_CLOCK_GATES ?=
EQUIV_CHECK_GATED_MACROS ?=
EQUIV_CHECK_SPARES ?=
EQUIV_CHECK_HINTS ?=
EQUIV_CHECK_LIBS = $(SYNTH_LIBS)
EQUIV_CHECK_SCRIPT := tools/equivalence.py
EQUIV_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
equivalence_comma := ,

.PHONY: check-equivalence check-equivalence-handshake check-equivalence-grade check-equivalence-cases \
  check-equivalence-lowpower check-equivalence-lowpower-release check-equivalence-lowpower-gated \
  check-equivalence-gates-cases check-equivalence-spares check-equivalence-line-start check-equivalence-spares-cases \
  check-equivalence-compact

# REFERENCE
# The reference holds the flip-flops of its own synthesis run, and bits that synthesis removed are wires or
# constants there on trust. Only bits that nothing reads may be removed, so any other class fails the step.
$(EQUIV_CHECK_REFERENCE)/words.v: $(EQUIV_CHECK_DESIGN) $(EQUIV_CHECK_RTL) $(EQUIV_CHECK_SDC) tools/synth.tcl \
    tools/equivalence_reference.tcl
	@test -n "$(EQUIV_CHECK_RTL)" || { echo "Equivalence: FAIL, no RTL files in $(EQUIV_CHECK_DESIGN)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) tools/equivalence_reference.tcl $(@D) $(@D)/syn $(EQUIV_CHECK_SDC) $(EQUIV_CHECK_RTL) \
	    > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; rm -f $@; exit 1; }
	@awk -F'\t' '!/^#/ && $$2 != "kept" && $$2 != "plain" { print; bad++ } END { exit bad > 0 }' $(@D)/removed.txt \
	    || { echo "Equivalence: FAIL, synthesis removed register bits that logic reads"; rm -f $@; exit 1; }
	@test -s $@ || { echo "Equivalence: FAIL, no word-level reference in $(@D)"; exit 1; }

# PROOF
# Both sides lose scan_out and scan_en is held at 0, so the proof covers the functional mode. The candidate's
# lockup latches become buffers, since they have no partner among the registers of the RTL.
check-equivalence: $(EQUIV_CHECK_REFERENCE)/words.v $(EQUIV_CHECK_NETLIST)
	@rm -rf $(addprefix $(EQUIV_CHECK_DIR)/,in job.yaml report.json eqcheck.log run.log status)
	@mkdir -p $(EQUIV_CHECK_DIR)/in
	@python3 $(EQUIV_CHECK_SCRIPT) reference --top $(EQUIV_CHECK_TOP) $< $(EQUIV_CHECK_DIR)/in/words.v \
	    || { echo "Equivalence: FAIL, reference not prepared"; exit 1; }
	@python3 $(EQUIV_CHECK_SCRIPT) candidate --top $(EQUIV_CHECK_TOP) $(if $(EQUIV_CHECK_GATED_MACROS),--gated-macros) \
	    $(if $(EQUIV_CHECK_SPARES),--spares $(EQUIV_CHECK_SPARES)) \
	    $(EQUIV_CHECK_NETLIST) \
	    $(EQUIV_CHECK_DIR)/in/net.v || { echo "Equivalence: FAIL, candidate not prepared"; exit 1; }
	@if [ -n "$(EQUIV_CHECK_HINTS)" ]; then cp -r $(EQUIV_CHECK_HINTS) $(EQUIV_CHECK_DIR)/in/stages \
	    || { echo "Equivalence: FAIL, no hints in $(EQUIV_CHECK_HINTS)"; exit 1; }; fi
	@{ echo "input_paths: ['in/words.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(EQUIV_CHECK_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_CHECK_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(equivalence_comma) ,$(foreach lib,$(EQUIV_CHECK_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: words"; \
	  echo "clock: ['clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_CHECK_CLOCK_GATES),echo "clock_gates: $(EQUIV_CHECK_CLOCK_GATES)";) \
	  $(if $(EQUIV_CHECK_HINTS),echo "hints: ['in/stages']";) \
	  echo "threads: $(EQUIV_CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_CHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_CHECK_DIR)/job.yaml
	@status=0; ( cd "$$(realpath $(EQUIV_CHECK_DIR))" && \
	    timeout $$(( $(EQUIV_CHECK_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1 ) || status=$$?; \
	  python3 $(EQUIV_CHECK_SCRIPT) verdict $(EQUIV_CHECK_DIR) $$status \
	    --label "$(EQUIV_CHECK_NETLIST) against $(EQUIV_CHECK_DESIGN)"

# RELEASE 1.1
check-equivalence-handshake:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_handshake/final.v \
	    EQUIV_CHECK_DESIGN=build/handshake/src/design.json EQUIV_CHECK_DIR=build/equivalence/handshake

# 1.1 GHZ GRADE
# The reference is synthesized under the grade's constraints, as the grade's netlist was.
check-equivalence-grade:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_1100mhz/final.v \
	    EQUIV_CHECK_DESIGN=build/grade_1100mhz/design.json EQUIV_CHECK_SDC=constraints/func_1100mhz.sdc \
	    EQUIV_CHECK_DIR=build/equivalence/grade_1100mhz

# LOW-POWER DERIVATIVE
# Its final netlist against its own RTL, whose wrappers hold the SRAM clock gates, and against the release 1.1 RTL,
# which has none. The gates that synthesis inferred may stand for the enables that they replace (clock_gates:
# as_enables, which the pass line names); the SRAMs are compared at their pins in both proofs.
check-equivalence-lowpower:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_lowpower/final.v \
	    EQUIV_CHECK_DESIGN=build/lowpower/src/design.json EQUIV_CHECK_DIR=build/equivalence/lowpower \
	    EQUIV_CHECK_CLOCK_GATES=as_enables

check-equivalence-lowpower-release:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_lowpower/final.v \
	    EQUIV_CHECK_DESIGN=build/handshake/src/design.json EQUIV_CHECK_DIR=build/equivalence/lowpower_release_1_1 \
	    EQUIV_CHECK_CLOCK_GATES=as_enables

# SPARE-CELL BASE AND LINE-START CHANGE
# The base's final netlist against release 1.3's RTL, whose spare flops are constant registers that feed only scan
# inputs, and the change's final netlist against the patched RTL, whose line_start_previous is a spare flop.
check-equivalence-spares:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_spares/final.v \
	    EQUIV_CHECK_DESIGN=build/spares/src/design.json EQUIV_CHECK_DIR=build/equivalence/spares \
	    EQUIV_CHECK_CLOCK_GATES=as_enables EQUIV_CHECK_SPARES=spare_

check-equivalence-line-start:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_line_start/final.v \
	    EQUIV_CHECK_DESIGN=build/line_start/src/design.json EQUIV_CHECK_DIR=build/equivalence/line_start \
	    EQUIV_CHECK_CLOCK_GATES=as_enables EQUIV_CHECK_SPARES=spare_

# COMPACT DERIVATIVE
# Its final netlist against the patched RTL, spare flops as in the base. The inner stages of its own synthesis guide
# the search; the checker believes nothing in them.
check-equivalence-compact:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_compact/final.v \
	    EQUIV_CHECK_DESIGN=build/compact/src/design.json EQUIV_CHECK_DIR=build/equivalence/compact \
	    EQUIV_CHECK_CLOCK_GATES=as_enables EQUIV_CHECK_SPARES=spare_ EQUIV_CHECK_HINTS=build/compact/syn/stages

# BAD INPUT
# The first AND2 of the release netlist becomes an OR2. The proof must end with exit 1 and points that differ, so a
# crash, a refused job or a run out of time does not count as the expected failure.
EQUIV_CASE_DIR := build/equivalence/cases
EQUIV_CASE_BASE := build/pnr/final.v

check-equivalence-cases: $(EQUIV_CASE_BASE) $(EQUIV_CHECK_REFERENCE)/words.v
	@mkdir -p $(EQUIV_CASE_DIR)
	@sed '0,/^ *AND2x2_ASAP7_75t_R /s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/' $< > $(EQUIV_CASE_DIR)/and_as_or.v
	@test "$$(diff $< $(EQUIV_CASE_DIR)/and_as_or.v | grep -c '^>')" = 1 \
	    || { echo "Equivalence case and_as_or: FAIL, the gate was not changed"; exit 1; }
	@if $(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=$(EQUIV_CASE_DIR)/and_as_or.v \
	    EQUIV_CHECK_DIR=$(EQUIV_CASE_DIR)/and_as_or EQUIV_CHECK_REFERENCE=$(EQUIV_CHECK_REFERENCE) \
	    EQUIV_CHECK_DESIGN=$(EQUIV_CHECK_DESIGN); then \
	  echo "Equivalence case and_as_or: FAIL, an AND2 swapped for an OR2 passed"; exit 1; fi
	@python3 $(EQUIV_CHECK_SCRIPT) expect-difference $(EQUIV_CASE_DIR)/and_as_or --label and_as_or

# In the stand-in for the proof against release 1.1, each SRAM's wrapper gate is read as a buffer after the
# candidate step has found its enable to be the SRAM's chip enable and its test enable scan_en. The fakeram views do
# nothing on an edge with ce_in low, so the SRAM sees the same edges that count in both designs.
check-equivalence-lowpower-gated:
	@$(EQUIV_CHECK_MAKE) check-equivalence EQUIV_CHECK_NETLIST=build/pnr_lowpower/final.v \
	    EQUIV_CHECK_DESIGN=build/handshake/src/design.json EQUIV_CHECK_DIR=build/equivalence/lowpower_gated \
	    EQUIV_CHECK_CLOCK_GATES=as_enables EQUIV_CHECK_GATED_MACROS=1

# The derivative's passing report with one more register without partner than it has clock gates must fail.
EQUIV_GATES_CASE := $(EQUIV_CASE_DIR)/extra_unpaired

check-equivalence-gates-cases: build/equivalence/lowpower/report.json
	@rm -rf $(EQUIV_GATES_CASE) && mkdir -p $(EQUIV_GATES_CASE)
	@ln -s "$$(realpath $(<D)/in)" $(EQUIV_GATES_CASE)/in
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["registers"]["unpaired"][1] += 1; \
	  json.dump(report, open(sys.argv[2], "w"))' $< $(EQUIV_GATES_CASE)/report.json
	@if python3 $(EQUIV_CHECK_SCRIPT) verdict $(EQUIV_GATES_CASE) 0 --label extra_unpaired \
	    | tee $(EQUIV_GATES_CASE)/verdict.log | grep -q 'FAIL.*registers without partner'; then \
	  echo "Equivalence case extra_unpaired: fails, as it must"; \
	else cat $(EQUIV_GATES_CASE)/verdict.log; echo "Equivalence case extra_unpaired: FAIL, not refused"; exit 1; fi
	@sed '0,/u_bank\.u_clock_gate\.u_icg *(\.ENA(/s/\(u_bank\.u_clock_gate\.u_icg *(\.ENA(\)[^)]*/\1scan_en/' build/pnr_lowpower/final.v \
	  > $(EQUIV_GATES_CASE)/enable_moved.v
	@test "$$(diff build/pnr_lowpower/final.v $(EQUIV_GATES_CASE)/enable_moved.v | grep -c '^>')" = 1 \
	    || { echo "Equivalence case enable_moved: FAIL, the enable was not moved"; exit 1; }
	@if python3 $(EQUIV_CHECK_SCRIPT) candidate --top $(EQUIV_CHECK_TOP) --gated-macros \
	    $(EQUIV_GATES_CASE)/enable_moved.v $(EQUIV_GATES_CASE)/enable_moved_net.v > $(EQUIV_GATES_CASE)/enable_moved.log 2>&1; \
	  then echo "Equivalence case enable_moved: FAIL, a gate with another enable was read as a buffer"; exit 1; fi
	@grep 'is not the chip enable' $(EQUIV_GATES_CASE)/enable_moved.log \
	  && echo "Equivalence case enable_moved: fails, as it must"


# Of the three spare flops of the small case, only the one with D on the tie-low cell and its output on scan inputs
# alone may be read as a tie cell; the one with D on the tie-high cell and the one read by a spare gate stay flops.
check-equivalence-spares-cases: tests/cases/spares_small.v
	@mkdir -p $(EQUIV_CASE_DIR)/spares_small
	@python3 $(EQUIV_CHECK_SCRIPT) candidate --top spare_case --spares spare_ $< $(EQUIV_CASE_DIR)/spares_small/net.v \
	    > $(EQUIV_CASE_DIR)/spares_small/candidate.log 2>&1 \
	    || { cat $(EQUIV_CASE_DIR)/spares_small/candidate.log; echo "Equivalence case spares_small: FAIL, not prepared"; exit 1; }
	@grep -q 'Spare flops read as tie cells: 1$$' $(EQUIV_CASE_DIR)/spares_small/candidate.log \
	    && grep -q 'TIEHIx1_ASAP7_75t_R spare_flop_a ' $(EQUIV_CASE_DIR)/spares_small/net.v \
	    && grep -q 'SDFHx1_ASAP7_75t_R spare_flop_b ' $(EQUIV_CASE_DIR)/spares_small/net.v \
	    && grep -q 'SDFHx1_ASAP7_75t_R spare_flop_c ' $(EQUIV_CASE_DIR)/spares_small/net.v \
	    || { cat $(EQUIV_CASE_DIR)/spares_small/candidate.log; \
	         echo "Equivalence case spares_small: FAIL, a spare flop with D high or a reader was read as a tie cell"; exit 1; }
	@echo "Equivalence case spares_small: the flops with D high and with a reader stay flops, as they must"
