# ==============================================================================
# atpg.mk  Stuck-at pattern set, coverage and its simulation check
# ==============================================================================
# Read after checks/checks.mk, whose macros and variables it uses.

ATPG_NETLIST    ?= $(BUILD)/layout/6_final.v
ATPG_CHAINS     ?= $(BUILD)/layout/scan_chains_cts.txt
ATPG_LIBERTY    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_DIR        ?= $(BUILD)/atpg
ATPG_THREADS    ?= 4
ATPG_SEED       ?= 1
ATPG_RANDOM     ?= 8192
ATPG_BACKTRACKS ?= 256
ATPG_VALIDATE   ?= 8
ATPG_INJECT     ?= 8
ATPG_BAD_CASE   := tests/cases/atpg_flipped_bit.txt
ATPG_STIL_CASE  := tests/cases/atpg_stil_flipped_bit.txt

ATPG_TOOL       := $(ATPG_DIR)/atpg
ATPG_MODEL      := $(ATPG_DIR)/model.txt
ATPG_PATTERNS   := $(ATPG_DIR)/patterns.txt
ATPG_BENCH      := $(ATPG_DIR)/validate/atpg_bench_tb.sv
ATPG_STIL       := $(ATPG_DIR)/jerash_spf_stuck_at.stil
ATPG_STIL_BENCH := $(ATPG_DIR)/stil/stil_bench_tb.sv
ATPG_STAMP      := $(BUILD)/stamps/atpg.sha256
ATPG_SIM_FILES   = $(CHECK_MACROS) $(CHECK_CELLS) $(ATPG_NETLIST)

# ---------------------------------------------------------------- pattern set
$(ATPG_TOOL): checks/atpg/atpg.cpp
	@mkdir -p $(dir $@)
	$(CXX) -O2 -std=c++17 -pthread -o $@ $<

# The run's outputs lie beside the pattern file: report.txt, undetected.txt,
# detected.txt and atpg.log.
# The netlist and chains are judged by content and are not made here, so
# that no layout stage runs for them.
$(ATPG_STAMP): FORCE
	$(call check_need,$(ATPG_NETLIST))
	$(call check_need,$(ATPG_CHAINS))
	$(call content_stamp,$(ATPG_NETLIST) $(ATPG_CHAINS),echo $(ATPG_SEED) $(ATPG_RANDOM) $(ATPG_BACKTRACKS);)

$(ATPG_PATTERNS): $(ATPG_TOOL) checks/atpg/scan_model.py $(ATPG_STAMP)
	@rm -f $@ $(ATPG_DIR)/report.txt
	$(PYTHON) checks/atpg/scan_model.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(TOP) $(ATPG_LIBERTY) $(ATPG_MODEL)
	$(ATPG_TOOL) --model $(ATPG_MODEL) --out $(ATPG_DIR) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  --patterns $(ATPG_RANDOM) --backtracks $(ATPG_BACKTRACKS) 2> $(ATPG_DIR)/atpg.log \
	  || { tail -5 $(ATPG_DIR)/atpg.log >&2; rm -f $@; exit 1; }
	@echo "Netlist $(ATPG_NETLIST), chains $(ATPG_CHAINS)" >> $(ATPG_DIR)/report.txt

.PHONY: atpg atpg-validate atpg-bad atpg-inject
atpg: $(ATPG_PATTERNS)
	@cat $(ATPG_DIR)/report.txt

# ---------------------------------------------------------------- simulation
# Patterns spread over the set go through the chains of the routed netlist
# with the kit's cell models, and every known bit is compared.
$(ATPG_BENCH): $(ATPG_PATTERNS) checks/atpg/atpg_bench.py
	@mkdir -p $(@D)
	$(PYTHON) checks/atpg/atpg_bench.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(TOP) $(ATPG_PATTERNS) $(ATPG_VALIDATE) $@

atpg-validate: $(ATPG_BENCH) $(CHECK_CELLS)
	$(call check_run,atpg_bench_tb,$(ATPG_SIM_FILES) $(ATPG_BENCH),,$(ATPG_DIR)/validate/atpg_bench.log,atpg_patterns)

atpg-bad: $(ATPG_PATTERNS) $(CHECK_CELLS)
	@mkdir -p $(ATPG_DIR)/bad
	$(PYTHON) checks/atpg/atpg_bench.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(TOP) $(ATPG_PATTERNS) $(ATPG_VALIDATE) \
	  $(ATPG_DIR)/bad/atpg_bench_tb.sv --flip $(ATPG_BAD_CASE)
	@status=0; \
	$(call check_sim,atpg_bench_tb,$(ATPG_SIM_FILES) $(ATPG_DIR)/bad/atpg_bench_tb.sv,,$(ATPG_DIR)/bad/atpg_bench.log) || status=$$?; \
	checks/verdict.sh fail "pattern 0 chain 5 position" $(ATPG_DIR)/bad/atpg_bench.log $$status

# Stuck-at faults that the pattern set claims, spread over its list, are
# forced on their nets during the capture of their first detecting pattern.
# Each run must then fail.
atpg-inject: $(ATPG_PATTERNS) $(CHECK_CELLS)
	@mkdir -p $(ATPG_DIR)/inject
	@for index in $$(seq 0 $$(($(ATPG_INJECT) - 1))); do \
	  bench=$(ATPG_DIR)/inject/atpg_bench_tb_$$index.sv; \
	  log=$(ATPG_DIR)/inject/atpg_bench_$$index.log; \
	  $(PYTHON) checks/atpg/atpg_bench.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(TOP) $(ATPG_PATTERNS) $(ATPG_INJECT) \
	    $$bench --fault $(ATPG_DIR)/detected.txt $$index || exit 1; \
	  status=0; \
	  $(call check_sim,atpg_bench_tb,$(ATPG_SIM_FILES) $$bench,,$$log) || status=$$?; \
	  checks/verdict.sh fail "bits differ" $$log $$status || exit 1; \
	done

# ---------------------------------------------------------------- STIL
# The whole set is written as STIL. Its bench reads the STIL file alone,
# expands the procedures into cycles and applies the patterns spread over the
# set to the routed netlist, comparing every expected output bit.
.PHONY: atpg-stil atpg-stil-validate atpg-stil-bad
$(ATPG_STIL): $(ATPG_PATTERNS) checks/atpg/stil_write.py
	$(PYTHON) checks/atpg/stil_write.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(TOP) $(ATPG_PATTERNS) $@

$(ATPG_STIL_BENCH): $(ATPG_STIL) checks/atpg/stil_bench.py
	@mkdir -p $(@D)
	$(PYTHON) checks/atpg/stil_bench.py $(ATPG_NETLIST) $(TOP) $(ATPG_STIL) $(ATPG_VALIDATE) $@

atpg-stil: $(ATPG_STIL)
	@echo "STIL file $(ATPG_STIL), $$(stat -c %s $(ATPG_STIL)) bytes"

atpg-stil-validate: $(ATPG_STIL_BENCH) $(CHECK_CELLS)
	$(call check_run,stil_bench_tb,$(ATPG_SIM_FILES) $(ATPG_STIL_BENCH),,$(ATPG_DIR)/stil/stil_bench.log,atpg_stil)

atpg-stil-bad: $(ATPG_PATTERNS) $(CHECK_CELLS)
	@mkdir -p $(ATPG_DIR)/stil_bad
	$(PYTHON) checks/atpg/stil_write.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(TOP) $(ATPG_PATTERNS) \
	  $(ATPG_DIR)/stil_bad/jerash_spf_stuck_at.stil --flip $(ATPG_STIL_CASE)
	$(PYTHON) checks/atpg/stil_bench.py $(ATPG_NETLIST) $(TOP) $(ATPG_DIR)/stil_bad/jerash_spf_stuck_at.stil \
	  $(ATPG_VALIDATE) $(ATPG_DIR)/stil_bad/stil_bench_tb.sv
	@status=0; \
	$(call check_sim,stil_bench_tb,$(ATPG_SIM_FILES) $(ATPG_DIR)/stil_bad/stil_bench_tb.sv,,$(ATPG_DIR)/stil_bad/stil_bench.log) || status=$$?; \
	checks/verdict.sh fail "pattern 368 chain 10 position" $(ATPG_DIR)/stil_bad/stil_bench.log $$status

# ---------------------------------------------------------------- with the other checks
checks-final: atpg atpg-validate atpg-inject atpg-stil atpg-stil-validate
checks-bad: atpg-bad atpg-stil-bad
