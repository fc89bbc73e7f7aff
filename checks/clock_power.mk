# ==============================================================================
# clock_power.mk  Clock network power by level and root gate
# ==============================================================================

# ---------------------------------------------------------------- inputs
# The routed layout and the traced windows of figures.mk by default
CLOCK_POWER_LAYOUT  ?= $(BUILD)/layout/6_final.def
CLOCK_POWER_SPEF    ?= $(BUILD)/layout/6_final.spef
CLOCK_POWER_NETLIST ?= $(BUILD)/layout/6_final.v
CLOCK_POWER_VCD_DIR ?= $(POWER_DIR)
CLOCK_POWER_DIR     ?= $(BUILD)/clock_power

CLOCK_POWER_RUNS    := workload partial idle
CLOCK_POWER_CHECKS  := checks/power
CLOCK_POWER_SDC     := constraints/$(TOP)_func.sdc
CLOCK_POWER_SCOPE   := bench/$(BENCH_TOP)/dut
CLOCK_POWER_STA      = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -exit -threads 4
CLOCK_POWER_SOURCES := $(CLOCK_POWER_CHECKS)/clock_power.tcl $(CLOCK_POWER_CHECKS)/power.tcl \
                       $(CLOCK_POWER_CHECKS)/kit.tcl

.PHONY: clock-power clock-power-bad

# ---------------------------------------------------------------- windows
# The layout files are not prerequisites, because their rules would run the
# whole flow again; they must be there already.
$(CLOCK_POWER_DIR)/%.clock: $(CLOCK_POWER_VCD_DIR)/%.vcd $(CLOCK_POWER_VCD_DIR)/%.window $(CLOCK_POWER_SOURCES)
	@mkdir -p $(@D)
	@for file in $(CLOCK_POWER_LAYOUT) $(CLOCK_POWER_SPEF) $(CLOCK_POWER_NETLIST); do \
	  test -s $$file || { echo "clock-power: no $$file, the layout must run first" >&2; exit 1; }; \
	done
	LAYOUT=$(CLOCK_POWER_LAYOUT) SPEF=$(CLOCK_POWER_SPEF) NETLIST=$(CLOCK_POWER_NETLIST) SDC=$(CLOCK_POWER_SDC) \
	  VCD=$(CLOCK_POWER_VCD_DIR)/$*.vcd VCD_SCOPE=$(CLOCK_POWER_SCOPE) WINDOW_FILE=$(CLOCK_POWER_VCD_DIR)/$*.window \
	  RUN=$* RESULT=$(@D)/$*.txt CLOCK_RESULT=$@ \
	  $(CLOCK_POWER_STA) $(CLOCK_POWER_CHECKS)/clock_power.tcl > $(@D)/$*.clock.log 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/$*.clock.log; exit 1; }

# Each window takes four threads, so the windows run one at a time.
.NOTPARALLEL: clock-power

clock-power: $(foreach run,$(CLOCK_POWER_RUNS),$(CLOCK_POWER_DIR)/$(run).clock)
	@grep -H -E '^(clock_group_mw|clock_walk_mw|clock_difference_pct|port_nets_mw|sequential_internal_mw)' $^

# ---------------------------------------------------------------- bad input
# A clock gate whose output drives nothing must stop the walk
CLOCK_POWER_BAD    := $(CLOCK_POWER_DIR)/bad
CLOCK_POWER_CASE   := tests/cases/clock_power_open_gate
CLOCK_POWER_EXPECT := gated_clk of the core_clk tree drives no clock cell and no register

clock-power-bad:
	@mkdir -p $(CLOCK_POWER_BAD)
	@status=0; \
	LAYOUT=$(CLOCK_POWER_CASE).def NETLIST=$(CLOCK_POWER_CASE).def SDC=$(CLOCK_POWER_CASE).sdc \
	  VCD=$(CLOCK_POWER_CASE).vcd VCD_SCOPE=bench/dut WINDOW_FILE=$(CLOCK_POWER_CASE).window RUN=workload \
	  RESULT=$(CLOCK_POWER_BAD)/open_gate.txt CLOCK_RESULT=$(CLOCK_POWER_BAD)/open_gate.clock \
	  $(CLOCK_POWER_STA) $(CLOCK_POWER_CHECKS)/clock_power.tcl > $(CLOCK_POWER_BAD)/open_gate.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(CLOCK_POWER_EXPECT)" $(CLOCK_POWER_BAD)/open_gate.log; then \
	  echo "clock-power-bad: failed as it must: $$(grep -m 1 'clock_power:' $(CLOCK_POWER_BAD)/open_gate.log)"; \
	else \
	  tail -5 $(CLOCK_POWER_BAD)/open_gate.log >&2; \
	  echo "clock-power-bad: the open gate was not caught (exit $$status)" >&2; exit 1; \
	fi
