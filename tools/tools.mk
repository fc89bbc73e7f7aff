# ==============================================================================
# tools.mk  Synthesis, simulation and equivalence recipes
# ==============================================================================

GATESYN := gatesyn
POPPY   := poppy
EQCHECK := eqcheck

# ---------------------------------------------------------------- synthesis
# gatesyn writes the netlist, the register record, the hints for eqcheck and
# the reports. Warnings on constraints (SDC-002) stop the stage, since a
# constraint that gatesyn dropped would leave synthesis unconstrained there.
SYNTH_DIR     := $(BUILD)/synth
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_STAMP   := $(BUILD)/stamps/synth.sha256
SYNTH_INPUTS   = $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SDC) $(SDC_PARTS)

$(SYNTH_STAMP): FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(GATESYN) --version; echo $(RTL_FILES) $(THREADS);)

# A lock keeps two make runs from writing the folder at once.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	flock $(SYNTH_DIR).lock $(GATESYN) $(SYNTH_SCRIPT) $(TOP) $(SYNTH_DIR) $(FLOW_SDC) $(THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|Note): \[(FLOW-04[0-2]|PROOF-001)\]' $(SYNTH_DIR)/synth.log || true
	@if grep -q 'SDC-00[2-7]' $(SYNTH_DIR)/synth.log; then \
	  grep 'SDC-00' $(SYNTH_DIR)/synth.log; echo "synth: constraints not read whole" >&2; exit 1; fi
	@cat $(SYNTH_DIR)/cell_counts.rpt
	@test -s $@

# ---------------------------------------------------------------- simulation
# Each plusargs entry of the bench is one Poppy run; a run passes when its last
# line is BENCH PASS.
SIM_DIR    := $(BUILD)/sim
SIM_MODELS  = $(sort $(wildcard tb/models/*.v))
SIM_STAMP  := $(BUILD)/stamps/sim.sha256
SIM_RESULT := $(SIM_DIR)/results.txt

$(SIM_STAMP): FORCE
	$(call content_stamp,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES),$(POPPY) --version; echo $(BENCH_TOP) $(BENCH_RUNS);)

$(SIM_RESULT): $(SIM_STAMP)
	@mkdir -p $(SIM_DIR)
	@rm -f $@ $@.runs
	@status=0; \
	while IFS= read -r words; do \
	  name=$$(echo "$$words" | sed -e 's/^+//; s/ +/,/g'); \
	  $(POPPY) sim --top $(BENCH_TOP) --threads $(THREADS) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    $$words +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$name" >> $@.runs; \
	done < <(printf '%s\n' $(BENCH_RUNS)); \
	if [ $$status -ne 0 ]; then cat $@.runs; echo "sim: failing runs, logs in $(SIM_DIR)" >&2; rm -f $@.runs; exit 1; fi; \
	mv $@.runs $@

# ---------------------------------------------------------------- equivalence
# eqcheck proves a netlist against gatesyn's reference of the RTL, guided by
# the synthesis hints. Scan is held off (scan_en low), the scan outputs are
# taken off both sides, and the two clocks are listed, so glitches and
# crossings stay unchecked (control_rule: off). eqcheck refuses links and
# inputs in its working folder, so it runs in the real folder with its inputs
# one level below.
EQ_BUDGET_S := 3600

# equiv_job NAME NETLIST
define equiv_job
$(BUILD)/stamps/eqcheck_$(1).sha256: $(2) FORCE
	$$(call content_stamp,$(RTL_FILES) $(2) $(SYNTH_NETLIST) tools/proof_netlist.py,$(EQCHECK) --version;)

$(BUILD)/equiv/$(1)/pass: $(BUILD)/stamps/eqcheck_$(1).sha256
	@rm -rf $(BUILD)/equiv/$(1)
	@mkdir -p $(BUILD)/equiv/$(1)/in
	@echo "eqcheck $(1): reference of the RTL, then $(2) against it"
	@$(GATESYN) ref --top $(TOP) $$(addprefix --lib ,$$(shell cat $(SYNTH_DIR)/libraries.txt)) \
	  --remove-port scan_out --findings $(BUILD)/equiv/$(1)/in/ref.found \
	  -o $(BUILD)/equiv/$(1)/in/ref.v $(RTL_FILES) > $(BUILD)/equiv/$(1)/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv/$(1)/ref.log; exit 1; }
	@$(PYTHON) tools/drop_ports.py $(2) $(BUILD)/equiv/$(1)/in/net.v $(TOP) scan_out
	$(if $(filter final,$(1)),@$(PYTHON) tools/proof_netlist.py $(BUILD)/equiv/$(1)/in/net.v $(BUILD)/equiv/$(1)/in/net.v)
	@cp -r $(SYNTH_DIR)/hints $(BUILD)/equiv/$(1)/in/hints
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(BUILD)/equiv/$(1)/in/ref.found; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$$$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$$$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ctl_clk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {'scan_en': 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(BUILD)/equiv/$(1)/job.yaml
	@cd $$$$(realpath $(BUILD)/equiv/$(1)); \
	status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 0 ]; then tail -30 run.log; echo "eqcheck $(1): exit $$$$status, not proved equal" >&2; exit 1; fi
	@tail -5 $(BUILD)/equiv/$(1)/run.log
	@touch $$@
endef

# The routed netlist against the RTL. Its copy for the proof has the scan
# lock-up latches replaced by wires and the clock tree's copies of clock gates
# joined to their originals (proof_netlist.py), since eqcheck pairs no
# register with either. The hints name the cells of the synthesis that the
# layout started from.
$(eval $(call equiv_job,final,$(BUILD)/layout/6_final.v))

.PHONY: equiv-final
equiv-final: $(BUILD)/equiv/final/pass

# The proof copy must refuse a lock-up latch that also feeds logic
.PHONY: proof-netlist-bad
proof-netlist-bad:
	@mkdir -p $(BUILD)/equiv
	@if $(PYTHON) tools/proof_netlist.py tests/cases/proof_latch_drives_logic.v $(BUILD)/equiv/proof_bad.v \
	  > $(BUILD)/equiv/proof_bad.log 2>&1; then \
	  echo "proof-netlist-bad: the latch that feeds logic was replaced" >&2; exit 1; fi
	@grep -m 1 'also drives logic_0/A' $(BUILD)/equiv/proof_bad.log
	@echo "proof-netlist-bad: refused as it must"

# ---------------------------------------------------------------- presence
# The tools come with the machine, not from a package registry.
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(POPPY) $(EQCHECK) laypnr signoff; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not on PATH" >&2; exit 1; }; \
	done
	@$(GATESYN) --version; $(POPPY) --version; $(EQCHECK) --version; laypnr -version
