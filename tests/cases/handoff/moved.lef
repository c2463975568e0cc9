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
  SIZE 1608.48 BY 1152.9 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.008900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 4.570000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 18.216000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 20.745000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.868800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 1.368254 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 6.239920 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.037325 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1598.42 0 1598.62 0.72 ;
    END
  END clk
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.924900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.984900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 141.233000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.338000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.608000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 635.908500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.917839 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 882.165013 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1532.06 0 1532.26 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.690000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 7.785000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.708080 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 90.619812 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  307.76 0 307.96 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.019900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.076900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 7.800900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 103.664000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 4.765500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.522000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 35.280000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 466.848000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 582.916713 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 2628.002214 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  903.32 40 903.52 40.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.857000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.536500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 10.998064 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 50.451024 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  423.68 0 423.88 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.156900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 5.772900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 88.246000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 26.154000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 397.287000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  895.34 0 895.54 0.72 ;
    END
  END pk_last
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.599900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 5.050000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.875500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 22.905000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  928.1 0 928.3 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
