# ============================================================================
# bad.def
# Clock nets through a delay cell, a gate and a data pin
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - root_buffer sg13g2_buf_4 ;
    - delay_on_clock sg13g2_dlygate4sd3_1 ;
    - gate_on_clock sg13g2_and2_1 ;
    - good_gate sg13g2_slgcp_1 ;
    - flop_direct sg13g2_sdfrbpq_1 ;
    - flop_delayed sg13g2_sdfrbpq_1 ;
    - flop_data sg13g2_sdfrbpq_1 ;
    - gate_enable_clocked sg13g2_slgcp_1 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( root_buffer A ) ;
    - clock_root ( root_buffer X ) ( delay_on_clock A ) ( gate_on_clock A ) ( good_gate CLK ) ( flop_direct CLK ) ( flop_data D ) ( gate_enable_clocked GATE ) ;
    - clock_delayed ( delay_on_clock X ) ( flop_delayed CLK ) ;
    - clock_anded ( gate_on_clock X ) ;
    - clock_gated ( good_gate GCLK ) ;
    - enable ( PIN enable ) ( gate_on_clock B ) ( good_gate GATE ) ;
END NETS
END DESIGN
