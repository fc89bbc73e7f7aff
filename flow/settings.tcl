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
set frozen_lef       views/release_1.4/jerash_spf.lef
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
set lockup_latch     DLLx1_ASAP7_75t_R
set lockup_skew      5

# ---------------------------------------------------------------- placement
set place_density    0.62
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# ---------------------------------------------------------------- spare cells
set spare_rows       4
set spare_columns    4
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_cells      {dff   DFFHQNx1_ASAP7_75t_R 2
                      nand2 NAND2xp5_ASAP7_75t_R 2
                      nor2  NOR2xp33_ASAP7_75t_R 2
                      inv   INVx2_ASAP7_75t_R    2
                      buf   BUFx2_ASAP7_75t_R    2}

# ---------------------------------------------------------------- clock tree
set shift_sdc_file        [file join [file dirname $sdc_file] ${design_name}_shift.sdc]
set clock_estimate_layer  M5
set clock_root_buffer     BUFx16f_ASAP7_75t_R
set clock_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_trunk_root      BUFx16f_ASAP7_75t_R
set clock_trunk_repeater  BUFx12f_ASAP7_75t_R
set clock_trunk_tap       BUFx12f_ASAP7_75t_R
set clock_trunk_pitch     100
set clock_branch_buffer   BUFx8_ASAP7_75t_R
set clock_branch_loads    8
set clock_branch_span     30
set clock_tap_loads       6
set clock_regions         {west    {core_clk u_west_region_gate u_front.u_ingress u_front.u_filter backpressure u_core_reset
                                    u_front.u_vector_buffer}
                           south   {core_clk u_south_region_gate u_front.u_expander u_front.u_cand_queue
                                    u_front.u_confirm}
                           east    {core_clk u_east_region_gate u_back.g_context u_back.u_dispatch
                                    u_back.u_match_out u_back.u_history}
                           north   {core_clk u_north_region_gate u_back.u_maps u_stats u_table_write u_bist}
                           control {ctl_clk u_ctl_regs.u_root_gate}}
set clock_direct_loads    24
set clock_direct_span     30
set clock_direct_slew     80
set clock_driver_sizes    {gate   {{ICGx2_ASAP7_75t_R 2} {ICGx3_ASAP7_75t_R 3} {ICGx4_ASAP7_75t_R 4} {ICGx5_ASAP7_75t_R 5}
                                   {ICGx6p67DC_ASAP7_75t_R 6.67} {ICGx8DC_ASAP7_75t_R 8}}
                           buffer {{BUFx4_ASAP7_75t_R 4} {BUFx8_ASAP7_75t_R 8} {BUFx12f_ASAP7_75t_R 12}
                                   {BUFx16f_ASAP7_75t_R 16}}}
set root_gate_master      ICGx5_ASAP7_75t_R
set root_gate_copies      0
set root_gate_loads       16
set root_gate_leaf_loads  8
set clock_cluster_span    15
set clock_max_skew        30
set clock_max_slew        60
set root_row_offset       2
set root_pair_gap         0.216
set macro_clock_buffer    BUFx8_ASAP7_75t_R
set macro_gate_preference 20.0
set macro_clock_lead      25
set macro_clock_tolerance 10
set macro_feed_tolerance  5
set clock_balance_buffer  BUFx4_ASAP7_75t_R
set clock_balance_step    15
set clock_balance_share   0.75
set clock_port_units      {u_back.u_match_out u_front.u_ingress u_front.u_confirm}
set clock_port_tolerance  20
set clock_port_step       33
set clock_port_passes     6
set clock_free_buffer     BUFx4_ASAP7_75t_R
set clock_free_step       20
set clock_free_lead       {core_clk 75 ctl_clk 110}
set clock_balance_limit   16

# ---------------------------------------------------------------- timing repair
set setup_margin          10
set hold_margin           14
set hold_uncertainty      8
set macro_hold_margin     10
set hold_cells            {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------- routing
set route_adjustments     {M2-M7 0.25}
set route_setup_floor     -20
set fill_cells            {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                           DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- routed repair
set eco_setup_margin      0
set eco_hold_margin       12
set eco_rounds            3

# ---------------------------------------------------------------- final
set gap_fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set m8_resistance         8.4e-3
set m8_capacitance        1.47e-1
set m9_resistance         8.9e-3
set m9_capacitance        1.47e-1
