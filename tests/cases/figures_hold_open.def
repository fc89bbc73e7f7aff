# ==============================================================================
# figures_hold_open.def  Hold buffer whose output drives nothing
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jerash_spf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( flop_0 CLK ) ;
- a ( PIN a ) ( hold1 A ) ( flop_0 D ) ;
END NETS
END DESIGN
