# ============================================================================
# cells.lef
# Cell outlines for the area class cases
# ============================================================================

VERSION 5.8 ;

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 2.00 BY 4.00 ;
END sg13g2_buf_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 2.00 BY 4.00 ;
END sg13g2_nand2_1

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 4.00 BY 4.00 ;
END sg13g2_dlygate4sd3_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.00 BY 4.00 ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.00 BY 4.00 ;
END sg13g2_tiehi

MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 1.00 BY 4.00 ;
END sg13g2_fill_2

END LIBRARY
