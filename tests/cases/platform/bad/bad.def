# ============================================================================
# bad.def
# Signal wiring above Metal5, for the platform check
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 50000 0 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -820 0 ) ( 820 1640 )
        + PLACED ( 50000 100000 ) S ;
END PINS
NETS 2 ;
    - in ( PIN in ) + USE SIGNAL
      + ROUTED Metal2 ( 50000 0 ) ( * 20000 )
      NEW Metal5 ( 50000 20000 ) ( 60000 * ) TopVia1EWNS ;
    - out ( PIN out ) + USE SIGNAL
      + ROUTED TopMetal1 ( 60000 20000 ) ( * 100000 ) ;
END NETS
END DESIGN
