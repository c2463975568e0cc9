# ============================================================================
# bad.def
# Placed partition with floorplan and scan faults
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rim_beam_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2050 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 2050 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 990000 N DO 2050 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_history.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 200000 500000 ) FS ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_latch sg13g2_dlhq_1 + PLACED ( 30000 7560 ) N ;
    - u_scan sg13g2_sdfrbpq_1 + PLACED ( 300000 550000 ) N ;
    - u_gate sg13g2_nand2_1 + PLACED ( 60000 11340 ) FS ;
END COMPONENTS
PINS 5 ;
    - sts_busy + NET sts_busy + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 100000 0 ) N ;
    - bm_valid + NET bm_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -130 0 ) ( 130 520 ) + PLACED ( 200000 0 ) N ;
    - bm_data[0] + NET bm_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 300000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 -520 ) ( 130 0 ) + PLACED ( 500000 1000000 ) S ;
    - sts_ready + NET sts_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 600000 0 ) N ;
END PINS
END DESIGN
