# ============================================================================
# tapcell.tcl
# Row cuts around the macros of rim_top
# ============================================================================

# The kit has no tap cells. Rows stop 4 um short of every macro, beyond the
# 2 um halo of the SRAM grid, so the rail next to an SRAM still meets a
# TopMetal1 strap.
cut_rows -halo_width_x 2 -halo_width_y 4
