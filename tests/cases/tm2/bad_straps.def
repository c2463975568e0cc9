VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 20000 ) ( 400000 20000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 0 120000 ) ( 400000 120000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 0 180000 ) ( 400000 180000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 31000 ) ( 400000 31000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 0 131000 ) ( 30000 131000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 0 183000 ) ( 400000 183000 ) ;
END SPECIALNETS
END DESIGN
