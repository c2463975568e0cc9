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
  SIZE 1624.32 BY 1122.66 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.073000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.972500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.934400 LAYER Metal2 ;
    ANTENNAMAXAREACAR 0.843001 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 3.405966 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.018663 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  1614.38 0 1614.58 0.72 ;
    END
  END clk
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.743900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 66.684900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 182.310000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 3.523500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 300.258000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 820.935000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.967200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 199.810278 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 901.571547 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.485216 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1547.18 0 1547.38 0.72 ;
    END
  END scan_mode
  PIN bm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151775 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.938000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.401000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 52.770147 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 235.650184 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  310.7 0 310.9 0.72 ;
    END
  END bm_valid
  PIN pk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.415900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.692900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 9.660900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 40.805000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 6.547500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 7.794000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 43.650000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 184.522500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.906192 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 883.557693 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  912.14 0 912.34 0.72 ;
    END
  END pk_ready
  PIN seq_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.054000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.333000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.088268 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 54.858883 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  427.88 0 428.08 0.72 ;
    END
  END seq_first
  PIN pk_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.263900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 43.066000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.363500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 193.977000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.827200 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  904.16 0 904.36 0.72 ;
    END
  END pk_last
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.275900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 7.150000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.417500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 32.355000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  937.34 0 937.54 0.72 ;
    END
  END sts_busy
  PIN sts_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.275900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 7.150000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.417500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 32.355000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  937.34 0 937.54 0.72 ;
    END
  END sts_busy
END rim_beam

END LIBRARY
