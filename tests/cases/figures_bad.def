# ==============================================================================
# figures_bad.def  Nearly empty core with mostly SLVT cells
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jerash_spf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
- slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) FS ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
END COMPONENTS
PINS 2 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- a ( PIN a ) ( slvt_0 A ) ;
- n1 ( slvt_0 Y ) ( slvt_1 A ) ;
- y ( PIN y ) ( slvt_1 Y ) ( lvt_0 A ) ;
END NETS
END DESIGN
