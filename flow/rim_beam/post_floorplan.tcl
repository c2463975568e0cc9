# ============================================================================
# post_floorplan.tcl
# Scan flops and pins of rim_beam after the floorplan
# ============================================================================

source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(FLOW_COMMON)/edge_pins.tcl
