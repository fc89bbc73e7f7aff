# ==============================================================================
# figures.mk  Power, clock-tree and area figures outside sign-off
# ==============================================================================

FIGURES_DIR    := $(BUILD)/figures
FIGURES_LAYOUT := $(BUILD)/layout
FIGURES_CHECKS := checks/power
FIGURES_ENV    := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
FIGURES_STA     = $(FIGURES_ENV) openroad -no_splash -exit -threads 4
FIGURES_SDC    := constraints/$(TOP)_func.sdc

# Power runs on the routed netlist with its extracted parasitics. Before
# routing exists, POWER_STAGE=place takes the placed netlist with parasitics
# estimated from the placement.
POWER_STAGE ?= final
ifeq ($(POWER_STAGE),place)
POWER_NETLIST := $(FIGURES_LAYOUT)/2_4_place.v
POWER_LAYOUT  := $(FIGURES_LAYOUT)/2_4_place.def
POWER_SPEF    :=
else
POWER_NETLIST := $(FIGURES_LAYOUT)/6_final.v
POWER_LAYOUT  := $(FIGURES_LAYOUT)/6_final.def
POWER_SPEF    := $(FIGURES_LAYOUT)/6_final.spef
endif
POWER_DIR   := $(FIGURES_DIR)/power_$(POWER_STAGE)
POWER_COPY  := $(POWER_DIR)/inputs
POWER_BENCH := $(POWER_DIR)/obj/bench
POWER_RUNS  := workload partial idle
CELL_MODELS := $(FIGURES_DIR)/cells/asap7_tt_cells.v
MACRO_MODELS := $(sort $(wildcard tb/models/fakeram*.v tb/models/fakeregfile*.v))

.PHONY: figures figures-utilization figures-units figures-slvt figures-gated figures-clock-tree figures-hold figures-paths figures-power figures-bad \
        figures-bad-activity figures-force

figures-force:

figures: figures-utilization figures-units figures-slvt figures-gated figures-clock-tree figures-hold figures-paths figures-power

# ---------------------------------------------------------------- area
# The plan's 53% holds at the floorplan; the final figure is recorded only.
figures-utilization:
	@mkdir -p $(FIGURES_DIR)
	LAYOUT=$(FIGURES_LAYOUT)/1_1_floorplan.def RESULT=$(FIGURES_DIR)/utilization_floorplan.txt TARGET=0.53 \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/utilization.tcl > $(FIGURES_DIR)/utilization_floorplan.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/utilization_floorplan.log; exit 1; }
	LAYOUT=$(FIGURES_LAYOUT)/6_final.def RESULT=$(FIGURES_DIR)/utilization_final.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/utilization.tcl > $(FIGURES_DIR)/utilization_final.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/utilization_final.log; exit 1; }
	@cat $(FIGURES_DIR)/utilization_floorplan.txt $(FIGURES_DIR)/utilization_final.txt

figures-units:
	@mkdir -p $(FIGURES_DIR)
	$(PYTHON) checks/unit_cells.py $(FIGURES_LAYOUT)/6_final.def $(FIGURES_DIR)/units_final.txt

figures-slvt:
	@mkdir -p $(FIGURES_DIR)
	LAYOUT=$(FIGURES_LAYOUT)/6_final.def RESULT=$(FIGURES_DIR)/slvt_final.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/slvt_share.tcl > $(FIGURES_DIR)/slvt_final.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/slvt_final.log; exit 1; }
	@cat $(FIGURES_DIR)/slvt_final.txt

# ---------------------------------------------------------------- clocks
figures-gated:
	@mkdir -p $(FIGURES_DIR)
	LAYOUT=$(FIGURES_LAYOUT)/6_final.def RESULT=$(FIGURES_DIR)/gated_final.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/gated_flops.tcl > $(FIGURES_DIR)/gated_final.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/gated_final.log; exit 1; }
	@cat $(FIGURES_DIR)/gated_final.txt

# After the tree with parasitics estimated, and on the routed database
figures-clock-tree:
	@mkdir -p $(FIGURES_DIR)
	LAYOUT=$(FIGURES_LAYOUT)/3_cts.def SDC=$(FIGURES_SDC) RESULT=$(FIGURES_DIR)/clock_tree_cts.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/clock_tree.tcl > $(FIGURES_DIR)/clock_tree_cts.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/clock_tree_cts.log; exit 1; }
	LAYOUT=$(FIGURES_LAYOUT)/6_final.def SPEF=$(FIGURES_LAYOUT)/6_final.spef SDC=$(FIGURES_SDC) \
	  RESULT=$(FIGURES_DIR)/clock_tree_final.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/clock_tree.tcl > $(FIGURES_DIR)/clock_tree_final.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/clock_tree_final.log; exit 1; }
	@cat $(FIGURES_DIR)/clock_tree_cts.txt $(FIGURES_DIR)/clock_tree_final.txt

# ---------------------------------------------------------------- hold buffers
# Counted by class after the tree and on the routed database
figures-hold:
	@mkdir -p $(FIGURES_DIR)
	for stage in 3_cts 6_final; do \
	  LAYOUT=$(FIGURES_LAYOUT)/$$stage.def SDC=$(FIGURES_SDC) RESULT=$(FIGURES_DIR)/hold_$$stage.txt \
	    $(FIGURES_STA) $(FIGURES_CHECKS)/hold_buffers.tcl > $(FIGURES_DIR)/hold_$$stage.log 2>&1 \
	    || { tail -5 $(FIGURES_DIR)/hold_$$stage.log; exit 1; }; \
	done
	@cat $(FIGURES_DIR)/hold_3_cts.txt $(FIGURES_DIR)/hold_6_final.txt

# ---------------------------------------------------------------- worst paths
# Setup in each mode at SS and hold in func at FF, on the routed layout. The
# parasitics are the sign-off run's where it has run, else the flow's.
PATHS_SPEF_SS ?= $(FIGURES_LAYOUT)/6_final.spef
PATHS_SPEF_FF ?= $(FIGURES_LAYOUT)/6_final.spef
PATHS_LIST    := func:SS:setup:10 bist:SS:setup:1 shift:SS:setup:1 func:FF:hold:5

figures-paths:
	@mkdir -p $(FIGURES_DIR)/paths
	for entry in $(PATHS_LIST); do \
	  IFS=: read mode corner check count <<< "$$entry"; \
	  spef=$(PATHS_SPEF_SS); test $$corner = FF && spef=$(PATHS_SPEF_FF); \
	  name=$(FIGURES_DIR)/paths/$${mode}_$${corner}_$$check; \
	  LAYOUT=$(FIGURES_LAYOUT)/6_final.def SPEF=$$spef SDC=constraints/$(TOP)_$$mode.sdc CORNER=$$corner \
	    CHECK=$$check COUNT=$$count RESULT=$$name.rpt \
	    $(FIGURES_STA) $(FIGURES_CHECKS)/worst_paths.tcl > $$name.log 2>&1 \
	    || { tail -5 $$name.log; exit 1; }; \
	  cat $$name.end; \
	done
	for corner in SS FF; do \
	  spef=$(PATHS_SPEF_SS); test $$corner = FF && spef=$(PATHS_SPEF_FF); \
	  LAYOUT=$(FIGURES_LAYOUT)/6_final.def SPEF=$$spef SDC=$(FIGURES_SDC) CORNER=$$corner \
	    RESULT=$(FIGURES_DIR)/paths/macro_slack_$$corner.txt \
	    $(FIGURES_STA) $(FIGURES_CHECKS)/macro_slack.tcl > $(FIGURES_DIR)/paths/macro_slack_$$corner.log 2>&1 \
	    || { tail -5 $(FIGURES_DIR)/paths/macro_slack_$$corner.log; exit 1; }; \
	done
	@cat $(FIGURES_DIR)/paths/macro_slack_SS.txt $(FIGURES_DIR)/paths/macro_slack_FF.txt

# ---------------------------------------------------------------- power
$(CELL_MODELS): $(FIGURES_CHECKS)/cell_models.tcl
	@mkdir -p $(@D)
	$(FIGURES_ENV) CELL_MODELS=$@ yosys -q -c $<

# The layout is copied with its dates kept, so that a new layout run cannot
# give the bench and the power analysis different netlists. The layout files
# are not prerequisites, because their rules would run the whole flow again.
$(POWER_COPY)/copied: figures-force
	@mkdir -p $(@D)
	@for file in $(POWER_NETLIST) $(POWER_LAYOUT) $(POWER_SPEF); do \
	  test -s $$file || { echo "figures-power: no $$file, the layout must run first" >&2; exit 1; }; \
	  cmp -s $$file $(@D)/$$(basename $$file) || { cp -p $$file $(@D)/; echo "copied $$file"; touch $@; }; \
	done
	@test -e $@ || touch $@

# Verilator builds the bench around the netlist; the C++ compiler runs
# without optimization, since the build, not the run, takes the time.
$(POWER_BENCH): $(CELL_MODELS) $(POWER_COPY)/copied $(MACRO_MODELS) $(BENCH_FILES) $(FIGURES_CHECKS)/window_trace.cpp
	@mkdir -p $(POWER_DIR)
	verilator --cc --exe --build --timing --trace --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --prefix Vbench --top-module $(BENCH_TOP) \
	  -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 20000 \
	  --Mdir $(POWER_DIR)/obj -o bench $(CELL_MODELS) $(MACRO_MODELS) \
	  $(POWER_COPY)/$(notdir $(POWER_NETLIST)) $(BENCH_FILES) $(FIGURES_CHECKS)/window_trace.cpp \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/%.vcd: $(POWER_BENCH) $(FIGURES_CHECKS)/activity.sh
	$(FIGURES_CHECKS)/activity.sh $(POWER_BENCH) $* $(POWER_DIR)

$(POWER_DIR)/%.txt: $(POWER_DIR)/%.vcd $(FIGURES_CHECKS)/power.tcl $(FIGURES_CHECKS)/kit.tcl
	LAYOUT=$(POWER_COPY)/$(notdir $(POWER_LAYOUT)) SPEF=$(addprefix $(POWER_COPY)/,$(notdir $(POWER_SPEF))) \
	  SDC=$(FIGURES_SDC) VCD=$< VCD_SCOPE=bench/$(BENCH_TOP)/dut \
	  NETLIST=$(POWER_COPY)/$(notdir $(POWER_NETLIST)) WINDOW_FILE=$(POWER_DIR)/$*.window RUN=$* RESULT=$@ \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { rm -f $@; tail -5 $(POWER_DIR)/$*.power.log; exit 1; }

figures-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).txt)
	tclsh $(FIGURES_CHECKS)/power_ratio.tcl $^ $(POWER_DIR)/ratio.txt

# The same limits on the results already in place. Nothing is rebuilt, so a
# missing or stale result is not renewed here.
.PHONY: figures-power-ratio
figures-power-ratio:
	tclsh $(FIGURES_CHECKS)/power_ratio.tcl $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).txt) $(POWER_DIR)/ratio.txt

# ---------------------------------------------------------------- bad inputs
# Each script must fail on its input in tests/cases.
BAD_DIR := $(FIGURES_DIR)/bad

# expect_failure NAME,COMMAND
define expect_failure
	@mkdir -p $(BAD_DIR)
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
	  echo "figures-bad: $(1) passed on a bad input" >&2; exit 1; \
	else echo "figures-bad: $(1) failed as it must: $$(tail -n 1 $(BAD_DIR)/$(1).log)"; fi
endef

figures-bad:
	$(call expect_failure,utilization,LAYOUT=tests/cases/figures_bad.def RESULT=$(BAD_DIR)/utilization.txt TARGET=0.53 \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/utilization.tcl)
	$(call expect_failure,slvt,LAYOUT=tests/cases/figures_bad.def RESULT=$(BAD_DIR)/slvt.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/slvt_share.tcl)
	$(call expect_failure,gated,LAYOUT=tests/cases/figures_ungated.v RESULT=$(BAD_DIR)/gated.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/gated_flops.tcl)
	$(call expect_failure,clock_tree,LAYOUT=tests/cases/figures_ungated.v SDC=tests/cases/figures_one_clock.sdc \
	  RESULT=$(BAD_DIR)/clock_tree.txt $(FIGURES_STA) $(FIGURES_CHECKS)/clock_tree.tcl)
	$(call expect_failure,power,LAYOUT=tests/cases/figures_bad.def SDC=tests/cases/figures_one_clock.sdc \
	  VCD=tests/cases/figures_wrong_scope.vcd VCD_SCOPE=bench/other NETLIST=tests/cases/figures_bad.def \
	  WINDOW_FILE=tests/cases/figures_wrong_scope.window RUN=workload RESULT=$(BAD_DIR)/power.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/power.tcl)
	$(call expect_failure,units,$(PYTHON) checks/unit_cells.py tests/cases/figures_bad.def $(BAD_DIR)/units.txt)
	$(call expect_failure,hold,LAYOUT=tests/cases/figures_hold_open.def SDC=tests/cases/figures_one_clock.sdc \
	  RESULT=$(BAD_DIR)/hold.txt $(FIGURES_STA) $(FIGURES_CHECKS)/hold_buffers.tcl)
	$(call expect_failure,paths,LAYOUT=tests/cases/figures_bad.def SPEF=tests/cases/figures_empty.spef \
	  SDC=tests/cases/figures_one_clock.sdc CORNER=SS CHECK=setup COUNT=1 RESULT=$(BAD_DIR)/paths.rpt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/worst_paths.tcl)
	$(call expect_failure,macro_slack,LAYOUT=tests/cases/figures_bad.def SPEF=tests/cases/figures_empty.spef \
	  SDC=tests/cases/figures_one_clock.sdc CORNER=SS RESULT=$(BAD_DIR)/macro_slack.txt \
	  $(FIGURES_STA) $(FIGURES_CHECKS)/macro_slack.tcl)
	$(call expect_failure,drc_windows,$(PYTHON_EXE) checks/drc_windows.py tests/cases/figures_bad.def \
	  $(BAD_DIR)/drc_windows.txt tests/cases)
	$(call expect_failure,power_ratio,tclsh $(FIGURES_CHECKS)/power_ratio.tcl tests/cases/figures_power_full.txt \
	  tests/cases/figures_power_partial.txt tests/cases/figures_power_idle.txt $(BAD_DIR)/ratio.txt)

# A run that the bench does not know gives no activity
figures-bad-activity: $(POWER_BENCH)
	$(call expect_failure,activity,$(FIGURES_CHECKS)/activity.sh $(POWER_BENCH) no_such_run $(BAD_DIR))
