VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 700000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 686220 N DO 2042 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - g_beam\[0\].u_beam test_block + FIXED ( 10000 390000 ) N ;
    - g_beam\[1\].u_beam test_block + FIXED ( 590160 390000 ) N ;
    - g_beam\[2\].u_beam test_block + FIXED ( 10000 10000 ) FS ;
    - g_beam\[3\].u_beam test_block + FIXED ( 590160 10000 ) S ;
    - u_capture.g_buffer\[0\].u_sram test_sram + FIXED ( 450000 440000 ) N ;
    - u_capture.g_buffer\[1\].u_sram test_sram + FIXED ( 450000 520000 ) FS ;
    - u_detect.u_fft.u_store test_sram + FIXED ( 450000 280000 ) N ;
    - u_detect.u_results.u_peak_list test_sram + FIXED ( 450000 200000 ) N ;
    - u_passthrough.west_q\[0\] test_cell + PLACED ( 20000 340000 ) N ;
    - u_passthrough.centre_q\[0\] test_cell + PLACED ( 500000 340000 ) N ;
    - u_passthrough.east_q\[0\] test_cell + PLACED ( 980000 340000 ) N ;
    - u_passthrough.east_q\[1\] test_cell + PLACED ( 975000 350000 ) N ;
END COMPONENTS
PINS 5 ;
    - smp_in_data[0] + NET smp_in_data[0] + DIRECTION INPUT + USE SIGNAL + FIXED ( 0 340000 ) E + LAYER Metal3 ( -360 -100 ) ( 360 100 ) ;
    - smp_in_data[1] + NET smp_in_data[1] + DIRECTION INPUT + USE SIGNAL + FIXED ( 0 345000 ) E + LAYER Metal3 ( -360 -100 ) ( 360 100 ) ;
    - smp_out_data[0] + NET smp_out_data[0] + DIRECTION OUTPUT + USE SIGNAL + FIXED ( 1000000 340000 ) W + LAYER Metal3 ( -360 -100 ) ( 360 100 ) ;
    - smp_out_data[1] + NET smp_out_data[1] + DIRECTION OUTPUT + USE SIGNAL + FIXED ( 1000000 348000 ) W + LAYER Metal3 ( -360 -100 ) ( 360 100 ) ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + FIXED ( 500000 0 ) N + LAYER Metal2 ( -100 0 ) ( 100 720 ) ;
END PINS
END DESIGN
