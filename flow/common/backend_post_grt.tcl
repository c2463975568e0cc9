# ============================================================================
# backend_post_grt.tcl
# Slack and overflow at global routing
# ============================================================================

source $::env(FLOW_COMMON)/backend_figures.tcl

estimate_parasitics -global_routing
backend_figures grt $::env(BACKEND_BUILD)/figures_grt.json
