# ============================================================================
# backend_eco.tcl
# Timing and limit repair on the routed database
# ============================================================================

# Global-route estimates miss some long nets by far, so the routed design
# is extracted and repaired, and the touched nets are routed again. The
# session starts from the detailed router's own database each time, so
# that a rerun of this stage never repairs its own result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_COMMON)/backend_figures.tcl

# Sign-off times the slow corner with about 11% more wire RC than these
# rules give, so the setup margin covers what that costs a long net.
set eco_design_args {}
if {[info exists ::env(SLEW_MARGIN)]} {
    lappend eco_design_args -slew_margin $::env(SLEW_MARGIN)
}
repair_routed_timing \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -design_args $eco_design_args \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

check_antennas
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
backend_figures eco $::env(BACKEND_BUILD)/figures_eco.json
