# ==============================================================================
# views.mk  Hand-off views of the routed block and their read-back
# ==============================================================================

VIEWS_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEWS_FINAL_DIR  ?= $(FINAL_DIR)
VIEWS_DIR        ?= $(BUILD)/views
VIEWS_WORK       ?= $(BUILD)/views_work
VIEWS_THREADS    ?= 2
VIEWS_MODES      := func bist shift
VIEWS_CORNERS    := SS TT FF
VIEWS_DB         := $(VIEWS_LAYOUT_DIR)/6_final.odb
VIEWS_SCRIPTS    := flow/views.tcl flow/views_common.tcl flow/settings.tcl
VIEWS_SDC_PARTS  := $(SDC_PARTS) /opt/signoff/sdc.tcl

VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(VIEWS_LAYOUT_DIR) NETLIST=$(VIEWS_LAYOUT_DIR)/6_final.v \
            SDC_FILE=$(FLOW_SDC) NUM_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC  := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_LIB  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_LEF  := $(VIEWS_DIR)/$(TOP).lef
VIEWS_ALL  := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB) $(VIEWS_LEF)

# views_session STEP LOG VARIABLES: one laypnr session on the routed database
define views_session
@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
$(VIEWS_ENV) VIEWS_STEP=$(1) $(3) $(LAYPNR) -threads $(VIEWS_THREADS) -no_splash -exit \
  -log $(VIEWS_WORK)/$(2).log flow/views.tcl > $(VIEWS_WORK)/$(2).out 2>&1 \
  || { tail -30 $(VIEWS_WORK)/$(2).out; exit 1; }
endef

# ---------------------------------------------------------------- netlist and GDS
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- parasitics
$(VIEWS_SPEF) &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call views_session,parasitics,parasitics)

# ---------------------------------------------------------------- mode constraints
# Written by OpenSTA from the routed netlist, the slow and fast SPEF and the
# mode's own file, so that each port budget names a register that OpenSTA
# clocks in that mode.
VIEWS_READ_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(VIEWS_SDC_PARTS) $(VIEWS_DIR)/$(TOP).v \
                           $(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_DIR)/$(TOP)_FF.spef flow/views_sdc.tcl flow/views_common.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_READ_ENV) VIEWS_SDC_DIR=constraints VIEWS_MODE=$* sta -threads $(VIEWS_THREADS) -no_splash -exit \
	  flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# ---------------------------------------------------------------- timing models
# One session a corner, since with several corners loaded the fast view can
# take the slow corner's clock-to-output times, which hides hold at the chip.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call views_session,model,model_$*,VIEWS_CORNER=$*)

# ---------------------------------------------------------------- abstract
$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call views_session,abstract,abstract)

# ---------------------------------------------------------------- read back
# The abstract and each timing view in OpenROAD, one corner a session; each
# mode file in OpenSTA on the routed netlist with the slow corner's SPEF.
$(VIEWS_WORK)/check_%.pass: $(VIEWS_LEF) $(VIEWS_DIR)/$(TOP)_%.lib flow/views_check.tcl
	$(VIEWS_READ_ENV) VIEWS_CORNER=$* openroad -threads $(VIEWS_THREADS) -no_splash -exit \
	  flow/views_check.tcl > $(VIEWS_WORK)/check_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/check_$*.log; exit 1; }
	@grep '^views: ' $(VIEWS_WORK)/check_$*.log
	@touch $@

$(VIEWS_WORK)/sdc_%.pass: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_SS.spef \
                          flow/views_sdc_check.tcl flow/views_common.tcl
	$(VIEWS_READ_ENV) VIEWS_MODE=$* sta -threads $(VIEWS_THREADS) -no_splash -exit \
	  flow/views_sdc_check.tcl > $(VIEWS_WORK)/sdc_check_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_check_$*.log; exit 1; }
	@grep -E '^(views: |Warning: There)' $(VIEWS_WORK)/sdc_check_$*.log
	@touch $@

VIEWS_PASS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_$(corner).pass) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/sdc_$(mode).pass)

views: $(VIEWS_ALL) $(VIEWS_PASS)

# Bad inputs, each of which the read-back must refuse: the abstract as written,
# with its M9 and implant blockages, and a mode file that sources other files.
VIEWS_BAD := $(VIEWS_WORK)/bad

views-check-bad: $(VIEWS_LEF) $(VIEWS_DIR)/$(TOP)_SS.lib
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@cp $(VIEWS_WORK)/$(TOP)_raw.lef $(VIEWS_BAD)/$(TOP).lef
	@cp $(VIEWS_DIR)/$(TOP)_SS.lib constraints/$(TOP)_func.sdc $(VIEWS_BAD)/
	@if PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_BAD) VIEWS_WORK=$(VIEWS_BAD) VIEWS_CORNER=SS \
	  openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/views_check.tcl > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "views-check-bad: the written abstract passed" >&2; exit 1; fi
	@grep -m 3 'views: FAULT' $(VIEWS_BAD)/check.log
	@if PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_BAD) VIEWS_MODE=func \
	  sta -threads $(VIEWS_THREADS) -no_splash -exit flow/views_sdc_check.tcl > $(VIEWS_BAD)/sdc_check.log 2>&1; then \
	  echo "views-check-bad: the mode file that sources other files passed" >&2; exit 1; fi
	@grep -m 1 'does not stand alone' $(VIEWS_BAD)/sdc_check.log
	@echo "views-check-bad: both bad inputs refused"

# The committed abstract and timing views, renewed from the build
VIEWS_COMMITTED ?= views

views-commit: $(VIEWS_LEF) $(VIEWS_LIB) $(VIEWS_PASS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_LEF) $(VIEWS_LIB) $(VIEWS_COMMITTED)/

.PHONY: views views-check-bad views-commit
