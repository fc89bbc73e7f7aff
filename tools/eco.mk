# ==============================================================================
# eco.mk  laypnr recipe of the metal-only ECO stage
# ==============================================================================

# The stage reads the base's routed database and writes the ECO's final
# database, DEF, netlist and SPEF where the base's final stage writes its own.
# The taps are found by function in the base's routed netlist.
ECO_BASE_LAYOUT := $(ECO_BASE)/layout
ECO_LIBERTY      = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))
ECO_SCRIPT      := flow/eco_backpressure.tcl

$(LAYOUT_DIR)/eco_taps.tcl: $(ECO_BASE_LAYOUT)/6_final.v eco/taps.py eco/netsim.py
	@mkdir -p $(@D)
	$(PYTHON) eco/taps.py $< $@ $(ECO_LIBERTY)

$(call LAYOUT_STAMP,eco1): $(ECO_BASE_LAYOUT)/6_final.odb $(LAYOUT_DIR)/eco_taps.tcl FORCE
	$(call content_stamp,$(ECO_BASE_LAYOUT)/6_final.odb $(LAYOUT_DIR)/eco_taps.tcl $(ECO_SCRIPT) $(LAYOUT_LATE),$(LAYPNR) -version;)

$(LAYOUT_DIR)/6_final.odb: $(call LAYOUT_STAMP,eco1)
	$(call run_stage,$(ECO_SCRIPT),6_final)
	@grep -E '^(eco|final): ' $(LAYOUT_DIR)/6_final.out

# The chains are the base's: the ECO's flop is on none of them
$(LAYOUT_DIR)/scan_chains_cts.txt: $(ECO_BASE_LAYOUT)/scan_chains_cts.txt
	@mkdir -p $(@D)
	cp $< $@

LAYOUT_ENV += ECO_BASE_DB=$(ECO_BASE_LAYOUT)/6_final.odb ECO_TAPS=$(LAYOUT_DIR)/eco_taps.tcl

final: $(LAYOUT_DIR)/scan_chains_cts.txt
