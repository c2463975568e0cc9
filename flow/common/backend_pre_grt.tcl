# ============================================================================
# backend_pre_grt.tcl
# Routing layers and capacity before global routing
# ============================================================================

# The floorplan's routing settings do not persist in the database, so the
# back end sets them again, then runs the level's own hook
source $::env(FASTROUTE_TCL)

if {[info exists ::env(LEVEL_PRE_GLOBAL_ROUTE_TCL)] && $::env(LEVEL_PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(LEVEL_PRE_GLOBAL_ROUTE_TCL)
}
