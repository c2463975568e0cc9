# ============================================================================
# backend_post_grt.tcl
# Repairs, slack and overflow at global routing
# ============================================================================

source $::env(FLOW_COMMON)/backend_figures.tcl
source $::env(FLOW_COMMON)/recovery_margin.tcl
source $::env(FLOW_COMMON)/long_net_drivers.tcl

# ----------------------------------------------------------------------------
# Repairs on the global-routing estimate
# ----------------------------------------------------------------------------

# Where the level asks for delay cells in this stage's hold repair, the
# stage's repairs run here in place of the stock ones: slew, capacitance
# and fanout first, then setup at SETUP_SLACK_MARGIN and hold at
# HOLD_SLACK_MARGIN. Each round of edits is legalised and its nets routed
# again.
if {$::env(GRT_HOLD_DELAY_CELLS)} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing_helper -setup
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing_helper -hold
    set_dont_use $::env(HOLD_DELAY_CELLS)
    detailed_placement
    global_route -end_incremental
}

# Slack beyond the margin is given back as area where the level asks
if {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY)} {
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin [recovery_margin $::env(SETUP_SLACK_MARGIN)]
    long_net_drivers
    detailed_placement
    global_route -end_incremental
} elseif {[info exists ::env(LONG_NET_DRIVER_CAP)] && $::env(LONG_NET_DRIVER_CAP) ne "none"} {
    # Long-net drivers where the level recovers no area
    estimate_parasitics -global_routing
    global_route -start_incremental
    long_net_drivers
    detailed_placement
    global_route -end_incremental
}

estimate_parasitics -global_routing
backend_figures grt $::env(BACKEND_BUILD)/figures_grt.json
