# ==============================================================================
# layout.mk  laypnr recipes for the layout stages
# ==============================================================================

LAYPNR        := laypnr
LAYOUT_DIR    := $(BUILD)/layout
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LAYOUT_HOOKS  := tools/layout_hooks.tcl
LAYOUT_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
                 SDC_FILE=$(LAYOUT_SDC) NUM_THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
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
$(LAYOUT_DIR)/1_1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(SDC_PARTS) flow/floorplan.tcl $(LAYOUT_COMMON) \
                                views/release_1.4/jerash_spf.lef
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
# Each stage reruns when the content of its inputs changes: the stamp holds a
# hash of the previous database, the scripts and the constraints.
LAYOUT_LATE  := $(LAYOUT_COMMON) $(LAYOUT_HOOKS) flow/corners.tcl flow/modes.tcl flow/report.tcl flow/scan_restitch.tcl flow/scan_lockup.tcl \
                $(LAYOUT_SDC) $(SDC_PARTS) \
                constraints/$(TOP)_shift.sdc
FINAL_DIR    := $(BUILD)/final
LAYOUT_STAMP  = $(BUILD)/stamps/layout_$(1).sha256

# late_stage NAME INPUT_DB SCRIPT OUTPUT_DB SUMMARY_PATTERN
define late_stage
$(call LAYOUT_STAMP,$(1)): $(2) FORCE
	$$(call content_stamp,$(2) $(3) $(LAYOUT_LATE),$(LAYPNR) -version;)

$(4): $(call LAYOUT_STAMP,$(1))
	$$(call run_stage,$(3),$(basename $(notdir $(4))))
	@grep -E '$(5)' $(LAYOUT_DIR)/$(basename $(notdir $(4))).out

$(1): $(4)
endef

$(eval $(call late_stage,cts,$(LAYOUT_DIR)/2_4_place.odb,flow/cts.tcl,$(LAYOUT_DIR)/3_cts.odb,^cts: (setup|[0-9]+ cells|mean)))
$(eval $(call late_stage,route,$(LAYOUT_DIR)/3_cts.odb,flow/route.tcl,$(LAYOUT_DIR)/5_route.odb,^(groute|route): (setup|[0-9]+ (cells|routing))))
$(eval $(call late_stage,eco,$(LAYOUT_DIR)/5_route.odb,flow/eco.tcl,$(LAYOUT_DIR)/5_2_eco.odb,^eco: ))
$(eval $(call late_stage,final,$(LAYOUT_DIR)/5_2_eco.odb,flow/final.tcl,$(LAYOUT_DIR)/6_final.odb,^final: |period_min))

# The recipe makes make look at the files again after the stage has run
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb
	@test -s $@

# ---------------------------------------------------------------- hand-off views
# Sign-off reads the DEF and the GDS from build/final.
$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v

# ---------------------------------------------------------------- GDS
# KLayout streams the DEF with the platform's layer map and merges the cells'
# GDS; the merge exits non-zero on a cell without layout. The technology file
# is written at run time with the LEF paths counted from the DEF's folder. The
# fakeram macros have no GDS and stay empty.
KLAYOUT      := klayout
KLAYOUT_TECH := $(LAYOUT_DIR)/klayout.lyt
LAYOUT_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach master,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS      = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(LAYOUT_DIR)

$(FINAL_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.def $(KLAYOUT_TECH)
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files='$(CELL_GDS)' -rd seal_file= -rd layer_map= -rd tech_file=$(KLAYOUT_TECH) \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_gds.log; rm -f $@; exit 1; }

gds: $(FINAL_DIR)/$(TOP).gds

# ---------------------------------------------------------------- picture
# Layout picture for the README, about 800 pixels wide.
PICTURE       ?= $(FINAL_DIR)/$(TOP)_layout.png
PICTURE_WIDTH := 800

$(PICTURE): $(LAYOUT_DIR)/6_final.def flow/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd lef_dir=$(PLATFORM_DIR)/lef \
	  -rd def_file=$< -rd png=$@ -rd width=$(PICTURE_WIDTH) \
	  -r flow/picture.py

picture: $(PICTURE)

.PHONY: cts route eco final gds picture
