# ============================================================================
# post_global_place.tcl
# Reset tree, SRAM ties and scan chains after global placement
# ============================================================================

source $::env(FLOW_COMMON)/reset_tree.tcl
source $::env(FLOW_COMMON)/tie_share.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
