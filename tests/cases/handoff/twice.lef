# ============================================================================
# twice.lef
# sts_busy stated twice, made by make_cases.py from rim_beam.lef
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
    ANTENNAPARTIALMETALAREA 4.764900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.984900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 140.969000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 21.618000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.608000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 634.900500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.917839 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 882.413152 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1519.88 0 1520.08 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.943900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.923500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    ANTENNAMAXAREACAR 3.367451 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 15.832804 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.229498 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  305.24 0 305.44 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.787900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.364900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 8.220900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 107.086000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 3.577500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.818000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 37.170000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 482.067000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 606.436359 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 2732.844494 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  896.18 0 896.38 0.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.859900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.545500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 5.563088 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 26.967350 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  420.32 0 420.52 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 91.385000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 411.592500 LAYER Metal5 ;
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
    ANTENNAPARTIALMETALAREA 5.626000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 25.497000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  920.54 0 920.74 0.72 ;
    END
  END sts_busy
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 5.626000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 25.497000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  920.54 0 920.74 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
