# ============================================================================
# place_repair.tcl
# Setup repair of the placement ahead of legalisation
# ============================================================================

# The stock placement repairs slew and load alone, and buffers that timed
# placement strings along a long net, such as rst_n, stay there until the
# tree is built. A setup repair here takes them out or resizes them, so
# the placed timing reads what the layout can reach. Hold waits for the
# tree, and the delay cells stay barred.

source $::env(FLOW_COMMON)/clock_gate_place.tcl
source $::env(FLOW_COMMON)/clock_gate_latency.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(FLOW_COMMON)/long_net_drivers.tcl
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $::env(PLACE_SETUP_MARGIN)

# Slack beyond the margin is given back as area where the level asks
if {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY)} {
    repair_timing -recover_power 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# Drive-1 cells on long nets near the margin
long_net_drivers
