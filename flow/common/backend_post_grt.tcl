# ============================================================================
# backend_post_grt.tcl
# Slack and overflow at global routing
# ============================================================================

source $::env(FLOW_COMMON)/backend_figures.tcl

# Slack beyond the margin is given back as area where the level asks
if {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY)} {
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
}

estimate_parasitics -global_routing
backend_figures grt $::env(BACKEND_BUILD)/figures_grt.json
