# floorplan_bad.def  Floorplan that breaks the layout rules, for check_floorplan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jerash_spf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149094 190080 ) ;
COMPONENTS 22 ;
    - u_front.u_filter.u_hash0.u_macro fakeram_256x64 + FIXED ( 2160 44064 ) E ;
    - u_front.u_filter.u_hash1.u_macro fakeram_256x64 + FIXED ( 35080 44064 ) N ;
    - u_front.u_filter.u_hash2.u_macro fakeram_256x64 + FIXED ( 2160 52000 ) FN ;
    - u_front.u_filter.u_hash3.u_macro fakeram_256x64 + FIXED ( 35080 104064 ) N ;
    - u_front.u_confirm.u_lit0.u_macro fakeram_256x128 + FIXED ( 51800 98920 ) FN ;
    - u_front.u_confirm.u_lit1.u_macro fakeram_256x128 + FIXED ( 51800 2160 ) N ;
    - u_back.u_dfa_context0.u_dfa0.u_macro fakeram_256x128 + FIXED ( 130214 103920 ) N ;
    - u_back.u_dfa_context1.u_dfa1.u_macro fakeram_256x128 + FIXED ( 130214 2160 ) FS ;
    - u_back.u_history.u_hist0.u_macro fakeregfile_128x64 + FIXED ( 83987 95040 ) FN ;
    - u_back.u_history.u_hist1.u_macro fakeregfile_128x64 + FIXED ( 106387 95040 ) N ;
    - u_back.u_history.u_hist2.u_macro fakeregfile_128x64 + FIXED ( 83987 61440 ) FN ;
    - u_back.u_history.u_hist3.u_macro fakeregfile_128x64 + FIXED ( 106387 61440 ) N ;
    - u_core_reset.stage1 DFFHQNx1_ASAP7_75t_L + PLACED ( 75000 3000 ) N ;
    - u_core_reset.stage2 DFFHQNx1_ASAP7_75t_L + PLACED ( 76200 3000 ) N ;
    - u_ctl_reset.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 77400 3000 ) N ;
    - u_ctl_reset.stage2 DFFHQNx1_ASAP7_75t_L + PLACED ( 78600 3000 ) N ;
    - u_front.u_ingress.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 95000 ) N ;
    - u_front.u_ingress.ready_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 21500 95000 ) N ;
    - u_back.u_match_out.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 125000 95000 ) N ;
    - u_control.u_ctl_regs.ctrl_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 100000 170000 ) N ;
    - u_front.u_filter.mask_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 19500 60000 ) N ;
    - u_front.u_filter.g1 NAND2x1_ASAP7_75t_L + PLACED ( 90000 140000 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 42 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 190038 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 95000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 149052 95000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 96000 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 190038 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 101000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 102000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 5000 ) ( 146934 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 6000 ) ( 146934 6000 ) ;
END SPECIALNETS
END DESIGN
