# ============================================================================
# good.lef
# Seven pins as placed, made by make_cases.py from rim_beam.lef
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rim_beam
  FOREIGN rim_beam 0 0 ;
  CLASS BLOCK ;
  SIZE 1549.92 BY 1111.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.877000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.482500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.934400 LAYER Metal2 ;
    ANTENNAMAXAREACAR 1.258634 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 5.220482 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.018663 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  1539.62 0 1539.82 0.72 ;
    END
  END clk
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 16.284900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.236900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 157.964000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 73.458000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.742000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 711.198000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 749.554410 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 3376.941839 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1476.2 0 1476.4 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.937000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.806500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 11.440786 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 51.945214 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  296.84 0 297.04 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.019900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.156900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 34.549000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 4.765500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 156.370500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.030714 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 885.503598 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  870.56 0 870.76 0.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.521000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 15.988500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 20.206697 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 91.690648 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  408.14 0 408.34 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 83.746000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 377.037000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  862.58 0 862.78 0.72 ;
    END
  END pk_last
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 5.050000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 22.905000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  894.5 0 894.7 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
