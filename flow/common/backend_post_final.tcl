# ============================================================================
# backend_post_final.tcl
# Slack, limits and area on the extracted final layout
# ============================================================================

source $::env(FLOW_COMMON)/backend_figures.tcl

backend_figures final $::env(BACKEND_BUILD)/figures_final.json
