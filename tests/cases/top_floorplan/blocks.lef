VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 300 ;
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 99.9 0 100.1 0.72 ;
    END
  END data
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 389.9 0 390.1 0.72 ;
    END
  END clk
END test_block

MACRO test_sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 20 ;
END test_sram

MACRO test_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.96 BY 3.78 ;
END test_cell

END LIBRARY
