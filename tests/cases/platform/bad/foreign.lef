# ============================================================================
# foreign.lef
# Abstract that no kit holds, for the platform check
# ============================================================================

VERSION 5.8 ;
MACRO foreign_cell
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END foreign_cell
END LIBRARY
