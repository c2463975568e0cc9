# ============================================================================
# stage_timing.tcl
# Setup and hold slack of every endpoint at one stage
# ============================================================================

# STAGE_DATABASE is read with the libraries of one corner in STAGE_LIBERTY
# and the mode's SDC in STAGE_SDC. STAGE_WIRES is placement, global_routing
# or spef (STAGE_SPEF), and STAGE_TREE is 1 once the clock tree is built.
# One line per setup endpoint goes to STAGE_OUTPUT, and one per hold
# endpoint to STAGE_HOLD_OUTPUT. Either may be left unset.

foreach liberty $::env(STAGE_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(STAGE_DATABASE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    source $::env(FLOW_COMMON)/clock_gate_latency.tcl
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set wires $::env(STAGE_WIRES)
switch -- $wires {
    placement {
        source $::env(FLOW_COMMON)/layer_rc.tcl
        estimate_parasitics -placement
    }
    global_routing {
        source $::env(FLOW_COMMON)/layer_rc.tcl
        estimate_parasitics -global_routing
    }
    spef {
        read_spef $::env(STAGE_SPEF)
    }
    default {
        error "stage_timing: unknown STAGE_WIRES '$wires'"
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc write_endpoints {delay file_name} {
    set handle [open $file_name w]
    puts $handle "endpoint\tcheck\tslack_ns\tstartpoint"
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_output_delay]} {
            set check output
        } elseif {[$path_end is_check]} {
            set check [string map {" " _} [$path_end check_role]]
        } else {
            set check other
        }
        puts $handle [join [list [get_full_name [get_property $path_end endpoint]] $check \
                                [format %.6f [expr {[$path_end slack] * 1e9}]] \
                                [get_full_name [get_property $path_end startpoint]]] \t]
        incr count
    }
    close $handle
    puts "stage_timing: $count endpoints written to $file_name"
}

set outputs 0
if {[info exists ::env(STAGE_OUTPUT)]} {
    write_endpoints max $::env(STAGE_OUTPUT)
    incr outputs
}
if {[info exists ::env(STAGE_HOLD_OUTPUT)]} {
    write_endpoints min $::env(STAGE_HOLD_OUTPUT)
    incr outputs
}
if {$outputs == 0} {
    error "stage_timing: neither STAGE_OUTPUT nor STAGE_HOLD_OUTPUT is set"
}
