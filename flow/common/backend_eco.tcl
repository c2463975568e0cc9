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

# Repair on the extraction, a command of the layout tool's own, from its
# hook in the tools folder. Where the level asks, its hold repair may use
# the delay cells, which are barred again after it.
if {$::env(ECO_HOLD_DELAY_CELLS)} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
source $::env(ECO_TOOL_TCL)
if {$::env(ECO_HOLD_DELAY_CELLS)} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Cells at whose pins sign-off's rule check finds faults that the router's
# own check passes are moved two sites east, and their nets, with any that
# are named, are routed again.
set eco_block [ord::get_db_block]
set eco_nets {}
if {[info exists ::env(ECO_REROUTE_NETS)]} {
    set eco_nets $::env(ECO_REROUTE_NETS)
}
set eco_cells {}
if {[info exists ::env(ECO_MOVE_CELLS)]} {
    set eco_cells $::env(ECO_MOVE_CELLS)
}
if {$eco_nets ne {} || $eco_cells ne {}} {
    global_route -start_incremental
    foreach eco_name $eco_cells {
        set eco_inst [$eco_block findInst $eco_name]
        if {$eco_inst eq "NULL"} {
            error "backend_eco: no cell $eco_name to move"
        }
        set eco_site [[lindex [$eco_block getRows] 0] getSite]
        lassign [$eco_inst getLocation] eco_x eco_y
        $eco_inst setLocation [expr {$eco_x + 2 * [$eco_site getWidth]}] $eco_y
        foreach eco_iterm [$eco_inst getITerms] {
            set eco_net [$eco_iterm getNet]
            if {$eco_net ne "NULL" && ![$eco_net isSpecial]} {
                lappend eco_nets [$eco_net getName]
            }
        }
    }
    detailed_placement
    foreach eco_name [lsort -unique $eco_nets] {
        set eco_net [$eco_block findNet $eco_name]
        if {$eco_net eq "NULL"} {
            error "backend_eco: no net $eco_name to route again"
        }
        if {[$eco_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$eco_net getWire]
        }
    }
    global_route -end_incremental
    puts "backend_eco: [llength $eco_cells] cells moved, [llength [lsort -unique $eco_nets]] nets routed again"
}

# Ties that the repairs split are shared again where the level asks
if {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY)} {
    global_route -start_incremental
    source $::env(FLOW_COMMON)/tie_share.tcl
    foreach eco_net $tie_nets {
        if {[$eco_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$eco_net getWire]
        }
    }
    global_route -end_incremental
}

# The repair's last extraction drops the router's patches, so the router
# runs once more over the finished wiring before the database is written.
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
check_antennas
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
backend_figures eco $::env(BACKEND_BUILD)/figures_eco.json
