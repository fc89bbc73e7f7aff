# ==============================================================================
# settings.tcl  Layout settings of jerash_spf by stage
# ==============================================================================

# ---------------------------------------------------------------- inputs
set design_name      jerash_spf
set platform_dir     $::env(PLATFORM_DIR)
set results_dir      $::env(RESULTS_DIR)
set netlist_file     $::env(NETLIST)
set sdc_file         $::env(SDC_FILE)
set thread_count     $::env(NUM_THREADS)

# ---------------------------------------------------------------- floorplan
set core_utilization 0.53
set core_aspect      1.29
set core_aspect_max  1.30
set core_margin      2.16
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set edge_gap_min     14.0
set hash_channel     16.2
set ingress_gap      18.0
set history_channel  14.04
set macro_halo       1.08
set pin_halo         2.16

# ---------------------------------------------------------------- taps
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ---------------------------------------------------------------- routing
set signal_layers    M2-M7
set clock_layers     M4-M7
set signal_top_layer M7
set supply_top_layer M9
set pin_layers_hor   {M4 M6}
set pin_layers_ver   {M5 M7}

# ---------------------------------------------------------------- scan
set scan_chain_count 18
set scan_chain_max   800
set scan_flop_master SDFHx1_ASAP7_75t
set scan_sync_name   {u_core_reset.* u_ctl_reset.*}
set scan_enable_fanout 24

# ---------------------------------------------------------------- placement
set place_density    0.62
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
