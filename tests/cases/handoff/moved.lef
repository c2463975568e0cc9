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
  SIZE 1623.84 BY 1122.66 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.826000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.897000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.868800 LAYER Metal3 ;
    ANTENNAMAXAREACAR 0.542727 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 2.434089 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.018663 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  1613.54 0 1613.74 0.72 ;
    END
  END clk
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 4.764900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.984900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 73.210000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 21.618000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.608000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 329.625000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 101.995865 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 459.267991 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1546.76 0 1546.96 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 3.802000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 17.289000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 7.071961 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 31.625311 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  310.7 0 310.9 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.499900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.924900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 5.520900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 129.894000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 6.925500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.338000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 25.020000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 585.063000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 724.754013 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 3267.266188 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  912.14 40 912.34 40.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 4.860900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 5.602000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 22.050000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 25.389000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 33.326785 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 152.877698 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal2 ;
        RECT  427.46 0 427.66 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.848900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 105.274000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 21.996000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 473.913000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.827200 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  903.74 0 903.94 0.72 ;
    END
  END pk_last
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.180775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 5.914000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.981000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 26.793000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  936.92 0 937.12 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
