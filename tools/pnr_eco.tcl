# ============================================================================
# pnr_eco.tcl
# laypnr repair of the routed design on its extraction
# ============================================================================

# repair_routed_timing extracts, repairs and routes again until the routed
# design holds the margins. Sign-off times the slow corner with 12% more
# wire capacitance than these rules give, so the setup margin covers what
# that costs a long net.
set eco_design_args {}
if {[info exists ::env(SLEW_MARGIN)]} {
    lappend eco_design_args -slew_margin $::env(SLEW_MARGIN)
}
if {[info exists ::env(CAP_MARGIN)]} {
    lappend eco_design_args -cap_margin $::env(CAP_MARGIN)
}
repair_routed_timing \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -design_args $eco_design_args \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
