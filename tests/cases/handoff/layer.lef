# ============================================================================
# layer.lef
# bm_valid on Metal3, made by make_cases.py from rim_beam.lef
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
  SIZE 1607.52 BY 1152.9 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.540900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 32.062000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.610000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 144.459000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.934400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 17.012769 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 76.370451 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.055987 LAYER Via4 ;
    PORT
      LAYER Metal2 ;
        RECT  1597.58 0 1597.78 0.72 ;
    END
  END clk
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 9.468900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.984900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 71.098000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 42.786000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.608000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 320.121000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 99.084368 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 446.166254 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1531.22 0 1531.42 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.842000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.969000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 26.083288 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 119.308246 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  307.76 0 307.96 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.451900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.172900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 9.888900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 107.876000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 2.065500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.954000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 44.676000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 485.802000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 603.038462 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 2718.550084 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  902.9 0 903.1 0.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.989000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 22.630500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 28.330659 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 128.447704 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  423.26 0 423.46 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.283900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 92.779000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.309500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 417.685500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  894.5 0 894.7 0.72 ;
    END
  END pk_last
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.180775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 6.874000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.981000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 31.113000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  927.68 0 927.88 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
