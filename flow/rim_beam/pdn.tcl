# ============================================================================
# pdn.tcl
# Power grid of rim_beam on Metal5 and TopMetal1
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# No ring: the straps run to the die edge and the top joins the TopMetal1
# straps, which are the supply pins, from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
# The straps start east of the wiring strip west of the SRAM column, whose
# Metal2 to Metal5 a strap's via stacks over every row would halve
set strap_offset [expr {13.60 + $::env(SRAM_WEST_GAP)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supplies are upright Metal4 bars. Metal5 straps across each
# SRAM, 20 um apart, cross every bar of both the periphery and the array
# supplies and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.20 -pitch 20.00 -offset 5.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

