# ==============================================================================
# power_report.mk  Power sign-off figures of the routed layout
# ==============================================================================

# ---------------------------------------------------------------- inputs
REPORT_NETLIST ?= $(BUILD)/layout/6_final.v
REPORT_DEF     ?= $(BUILD)/layout/6_final.def
REPORT_SPEF    ?= $(BUILD)/layout/6_final.spef
REPORT_DIR     ?= $(BUILD)/power_report

REPORT_WORK    := $(REPORT_DIR)/work
REPORT_RUNS    := workload partial idle
REPORT_CHECKS  := checks/power
REPORT_SCOPE   := bench/$(BENCH_TOP)/dut
REPORT_ENV     := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
REPORT_STA      = $(REPORT_ENV) openroad -no_splash -exit -threads 4

# ---------------------------------------------------------------- traced windows
# The netlist bench and window traces of figures.mk, run in the report's own
# folder on the layout named above. Its copy of the layout serves every later
# step, so that all figures come from one netlist.
REPORT_FIGURES := $(REPORT_WORK)/figures
REPORT_TRACES  := $(REPORT_FIGURES)/power_final
REPORT_INPUTS  := $(REPORT_TRACES)/inputs
REPORT_VCDS    := $(foreach run,$(REPORT_RUNS),$(REPORT_TRACES)/$(run).vcd)
REPORT_TRACED  := $(REPORT_WORK)/traced

.PHONY: power-report

# The stamp is renewed only with a new trace, so that the steps below do not
# run again on the same activity.
$(REPORT_TRACED): FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FIGURES_DIR=$(REPORT_FIGURES) \
	  POWER_STAGE=final POWER_NETLIST=$(REPORT_NETLIST) POWER_LAYOUT=$(REPORT_DEF) POWER_SPEF=$(REPORT_SPEF) \
	  $(REPORT_VCDS)
	@if [ ! -e $@ ] || [ -n "$$(find $(REPORT_VCDS) -newer $@)" ]; then touch $@; fi

# ---------------------------------------------------------------- busy shares
# RTL bench with the busy monitor bound in
REPORT_RTL_BENCH := $(REPORT_WORK)/rtl/bench
REPORT_MODELS    := $(sort $(wildcard tb/models/*.v))

$(REPORT_RTL_BENCH): $(RTL_FILES) $(REPORT_MODELS) $(BENCH_FILES) $(REPORT_CHECKS)/busy_monitor.sv
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(@D) -o bench \
	  $(REPORT_MODELS) $(RTL_FILES) $(BENCH_FILES) $(REPORT_CHECKS)/busy_monitor.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(REPORT_WORK)/%.busy: $(REPORT_RTL_BENCH) $(REPORT_TRACED) $(REPORT_CHECKS)/busy.sh
	$(REPORT_CHECKS)/busy.sh $(REPORT_RTL_BENCH) $* $(REPORT_TRACES)/$*.window $@

# ---------------------------------------------------------------- macro enables
$(REPORT_WORK)/%.duty: $(REPORT_TRACED) $(REPORT_CHECKS)/macro_duty.py
	$(PYTHON) $(REPORT_CHECKS)/macro_duty.py $(REPORT_INPUTS)/$(notdir $(REPORT_NETLIST)) $(REPORT_TRACES)/$*.vcd \
	  $(REPORT_SCOPE) $@ > $(REPORT_WORK)/$*.duty.log || { cat $(REPORT_WORK)/$*.duty.log; exit 1; }

# ---------------------------------------------------------------- window power
# power.tcl writes its own figures (RUN.txt) before the breakdown
$(REPORT_WORK)/%.detail: $(REPORT_TRACED) $(REPORT_CHECKS)/power_detail.tcl $(REPORT_CHECKS)/power.tcl \
                         $(REPORT_CHECKS)/kit.tcl
	LAYOUT=$(REPORT_INPUTS)/$(notdir $(REPORT_DEF)) SPEF=$(REPORT_INPUTS)/$(notdir $(REPORT_SPEF)) \
	  SDC=$(FIGURES_SDC) VCD=$(REPORT_TRACES)/$*.vcd VCD_SCOPE=$(REPORT_SCOPE) \
	  NETLIST=$(REPORT_INPUTS)/$(notdir $(REPORT_NETLIST)) WINDOW_FILE=$(REPORT_TRACES)/$*.window RUN=$* \
	  RESULT=$(REPORT_WORK)/$*.txt DETAIL=$@ \
	  $(REPORT_STA) $(REPORT_CHECKS)/power_detail.tcl > $(REPORT_WORK)/$*.power.log 2>&1 \
	  || { rm -f $@; tail -5 $(REPORT_WORK)/$*.power.log; exit 1; }

# ---------------------------------------------------------------- drop
# The GUI runs off screen to draw the drop maps. The analysis's own summaries
# are kept beside the figures.
$(REPORT_DIR)/ir_drop.txt: $(REPORT_TRACED) $(REPORT_WORK)/workload.duty $(REPORT_CHECKS)/ir_drop.tcl \
                           $(REPORT_CHECKS)/kit.tcl flow/power_sources.toml flow/settings.tcl
	@mkdir -p $(REPORT_WORK)/ir_drop
	LAYOUT=$(REPORT_INPUTS)/$(notdir $(REPORT_DEF)) SPEF=$(REPORT_INPUTS)/$(notdir $(REPORT_SPEF)) \
	  SDC=$(FIGURES_SDC) VCD=$(REPORT_TRACES)/workload.vcd VCD_SCOPE=$(REPORT_SCOPE) \
	  DUTY=$(REPORT_WORK)/workload.duty SOURCES=flow/power_sources.toml SETTINGS=flow/settings.tcl \
	  OUT_DIR=$(REPORT_WORK)/ir_drop IMAGE_DIR=$(REPORT_DIR) RESULT=$@.new QT_QPA_PLATFORM=offscreen \
	  $(REPORT_ENV) openroad -no_splash -gui -exit -threads 4 $(REPORT_CHECKS)/ir_drop.tcl \
	  > $(REPORT_WORK)/ir_drop.log 2>&1 || { rm -f $@.new; tail -5 $(REPORT_WORK)/ir_drop.log; exit 1; }
	grep -h -A10 'IR report' $(REPORT_WORK)/ir_drop.log > $(REPORT_DIR)/ir_drop_tool.txt
	mv $@.new $@

# ---------------------------------------------------------------- report
REPORT_PARTS := $(foreach run,$(REPORT_RUNS),$(REPORT_WORK)/$(run).busy $(REPORT_WORK)/$(run).duty \
                  $(REPORT_WORK)/$(run).detail) $(REPORT_DIR)/ir_drop.txt

# Each analysis takes four threads, so the parts run one at a time.
.NOTPARALLEL: power-report

# All tables are written before the limits are judged, and the verdict is
# the recipe's status.
power-report: $(REPORT_PARTS) $(REPORT_CHECKS)/power_tables.py $(REPORT_CHECKS)/power_ratio.tcl
	status=0; \
	tclsh $(REPORT_CHECKS)/power_ratio.tcl $(foreach run,$(REPORT_RUNS),$(REPORT_WORK)/$(run).txt) \
	  $(REPORT_DIR)/ratio.txt || status=1; \
	$(PYTHON) $(REPORT_CHECKS)/power_tables.py $(REPORT_WORK) $(REPORT_TRACES) $(REPORT_DIR) flow/power_sources.toml \
	  || status=1; \
	exit $$status

# ---------------------------------------------------------------- bad input
# The tables refuse a report folder without the windows' results.
.PHONY: power-report-bad
power-report-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@if $(PYTHON) $(REPORT_CHECKS)/power_tables.py tests/cases tests/cases $(REPORT_DIR)/bad flow/power_sources.toml \
	  > $(REPORT_DIR)/bad/tables.log 2>&1; then \
	  echo "power-report-bad: the tables passed without results" >&2; exit 1; \
	else echo "power-report-bad: failed as it must: $$(tail -n 1 $(REPORT_DIR)/bad/tables.log)"; fi
