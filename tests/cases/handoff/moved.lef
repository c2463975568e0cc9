# ============================================================================
# moved.lef
# pk_ready off its edge, made by make_cases.py from rim_beam.lef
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
  SIZE 1595.52 BY 1141.56 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.967900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.154000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 22.531500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.934400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 0.442825 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 1.714744 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.037325 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  1585.4 0 1585.6 0.72 ;
    END
  END clk
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 11.388900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.816900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 145.594000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 51.426000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.852000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 655.353000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 201.780811 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 908.300249 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1519.88 0 1520.08 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.494000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 6.903000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.514653 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 71.382784 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.330587 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  305.24 0 305.44 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.268900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 10.392900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 109.390000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.386000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 46.944000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 492.435000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 611.416990 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 2755.257333 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  896.18 40 896.38 40.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.187900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.826000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.521500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.897000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.094356 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 29.358053 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  420.32 0 420.52 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.283900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 75.706000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.309500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 340.857000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.827200 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  887.78 0 887.98 0.72 ;
    END
  END pk_last
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.362000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.809000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  920.54 0 920.74 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
