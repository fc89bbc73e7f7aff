# ==============================================================================
# layout.mk  laypnr recipes for the layout stages
# ==============================================================================

LAYPNR        := laypnr
LAYOUT_DIR    := $(BUILD)/layout
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LAYOUT_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
                 SDC_FILE=$(LAYOUT_SDC) NUM_THREADS=$(THREADS)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(FLOW_SDC)
LAYOUT_COMMON  := flow/settings.tcl flow/libraries.tcl

PLACED_NETLIST := $(LAYOUT_DIR)/2_4_place.v
PLACED_DEF     := $(LAYOUT_DIR)/2_4_place.def

# run_stage SCRIPT LOG: one laypnr session, 8 threads, log kept beside the database
define run_stage
@mkdir -p $(LAYOUT_DIR)
$(LAYOUT_ENV) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(2).log $(1) \
  > $(LAYOUT_DIR)/$(2).out 2>&1 || { tail -30 $(LAYOUT_DIR)/$(2).out; exit 1; }
endef

# ---------------------------------------------------------------- floorplan
$(LAYOUT_DIR)/1_1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(SDC_PARTS) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/floorplan.tcl,1_1_floorplan)
	@grep '^floorplan:' $(LAYOUT_DIR)/1_1_floorplan.out

$(LAYOUT_DIR)/1_2_pdn.odb: $(LAYOUT_DIR)/1_1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/pdn.tcl,1_2_pdn)

$(LAYOUT_DIR)/1_3_scan_swap.odb: $(LAYOUT_DIR)/1_2_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/scan_swap.tcl,1_3_scan_swap)
	@grep '^scan_swap:' $(LAYOUT_DIR)/1_3_scan_swap.out | head -1

floorplan: $(LAYOUT_DIR)/1_3_scan_swap.odb

# Feed points for the drop analysis; flow/power_sources.toml is committed.
bumps: $(LAYOUT_DIR)/1_2_pdn.odb flow/bumps.tcl
	$(call run_stage,flow/bumps.tcl,bumps)
	@grep '^bumps:' $(LAYOUT_DIR)/bumps.out

# ---------------------------------------------------------------- placement
$(LAYOUT_DIR)/2_2_scan_stitch.odb: $(LAYOUT_DIR)/1_3_scan_swap.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/scan_stitch.tcl,2_2_scan_stitch)
	@grep '^scan_stitch:' $(LAYOUT_DIR)/2_2_scan_stitch.out

$(LAYOUT_DIR)/2_4_place.odb: $(LAYOUT_DIR)/2_2_scan_stitch.odb flow/place.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/place.tcl,2_4_place)
	@grep -E '^(worst slack|tns|place:)' $(LAYOUT_DIR)/2_4_place.out

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/2_4_place.odb

place: $(LAYOUT_DIR)/2_4_place.odb

# ---------------------------------------------------------------- floorplan targets
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
  --limits signoff/$(TOP).limits.toml --lef '$(PLATFORM_DIR)/lef/*.lef'

check-floorplan: $(LAYOUT_DIR)/2_4_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(LAYOUT_DIR)/1_1_floorplan.def --placed $(PLACED_DEF) \
	  --chains $(LAYOUT_DIR)/scan_chains.txt

# A hand-made floorplan that breaks the rules: the check must fail on it.
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def \
	  --placed tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.txt; then \
	  echo "check-floorplan-bad: the bad floorplan passed" >&2; exit 1; \
	else echo "check-floorplan-bad: failed as it must"; fi

.PHONY: bumps check-floorplan-bad

# ---------------------------------------------------------------- later stages
cts route final:
	@echo "$@: not written yet" >&2
	@exit 1
