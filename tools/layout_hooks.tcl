# ==============================================================================
# layout_hooks.tcl  laypnr repair commands behind the flow's procedures
# ==============================================================================

# Hold cells go only on ends that miss the margin. Without -hold_missed_only
# the repair also pads ends that meet the margin narrowly, which at R006 left
# most register-to-register hold cells on paths with 20 ps or more to spare
# once routed.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Rounds of repair on extracted parasitics, each routed and extracted again
# and undone if it loses
proc repair_routed {rounds setup_margin hold_margin extraction_rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $extraction_rules]
}
