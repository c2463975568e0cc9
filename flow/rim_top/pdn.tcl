# ============================================================================
# pdn.tcl
# Power grid of rim_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid: rails, TopMetal1 columns, TopMetal2 rows across the die
# ----------------------------------------------------------------------------

# TopMetal2 straps are 8 um wide, so neighbours keep the 5 um that rule
# TM2.bR asks of lines over 5 um wide; here they stand 37 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 8.00 -pitch 90.00 -offset 20.00
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs: Metal5 straps across the Metal4 supply bars
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partitions: TopMetal2 straps onto their TopMetal1 supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name beam -macro -cells rim_beam -voltage_domains CORE
add_pdn_connect -grid beam -layers {TopMetal1 TopMetal2}

