# ============================================================================
# post_floorplan.tcl
# Scan flops of rim_top after the floorplan
# ============================================================================

source $::env(FLOW_COMMON)/scan_swap.tcl
