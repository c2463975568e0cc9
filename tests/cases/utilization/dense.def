# ============================================================================
# dense.def
# Over-full case that the utilization check must fail
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_0 CoreSite 5040 3780 N DO 21 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5040 7560 FS DO 21 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 5040 3780 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 5040 7560 ) FS ;
    - u_buf sg13g2_buf_4 + PLACED ( 6000 7560 ) FS ;
    - u_fill sg13g2_fill_2 + PLACED ( 9000 7560 ) FS ;
END COMPONENTS
END DESIGN
