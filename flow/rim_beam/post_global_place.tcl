# ============================================================================
# post_global_place.tcl
# Reset tree, SRAM ties and scan chains after global placement
# ============================================================================

source $::env(FLOW_COMMON)/reset_tree.tcl
source $::env(FLOW_COMMON)/tie_share.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl

# The same planned tree for scan_en, once the stitch has joined every test
# enable to it
set ::env(RESET_TREE_NET)   scan_en
set ::env(RESET_TREE_CELLS) $::env(SCAN_TREE_CELLS)
set ::env(RESET_TREE_HOLD_RELEASE) 0
source $::env(FLOW_COMMON)/reset_tree.tcl
