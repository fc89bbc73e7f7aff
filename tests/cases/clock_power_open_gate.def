# ==============================================================================
# clock_power_open_gate.def  Clock gate whose output drives nothing
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jerash_spf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- open_gate ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- ctl_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
- tie_low TIELOx1_ASAP7_75t_R + PLACED ( 2700 1080 ) FS ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- flag + NET flag + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- core_clk ( PIN core_clk ) ( open_gate CLK ) ;
- ctl_clk ( PIN ctl_clk ) ( ctl_flop CLK ) ;
- enable ( PIN enable ) ( open_gate ENA ) ( ctl_flop D ) ;
- scan_low ( tie_low L ) ( open_gate SE ) ;
- gated_clk ( open_gate GCLK ) ;
- flag ( PIN flag ) ( ctl_flop QN ) ;
END NETS
END DESIGN
