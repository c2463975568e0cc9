# ============================================================================
# backend_post_cts.tcl
# Constraints, timing repair and legalisation after the clock tree
# ============================================================================

source $::env(FLOW_COMMON)/backend_figures.tcl
source $::env(FLOW_COMMON)/recovery_margin.tcl
source $::env(FLOW_COMMON)/long_net_drivers.tcl

# ----------------------------------------------------------------------------
# Clocks without a tree
# ----------------------------------------------------------------------------

# The tree builder can leave a clock of ten registers or fewer on its port
# net alone, and sign-off asks for a built tree, so such a net gets one
# buffer of the clock list.
set post_cts_block [ord::get_db_block]
set post_cts_tree_cells $::env(CTS_BUF_LIST)
foreach post_cts_clock [all_clocks] {
    foreach post_cts_source [get_property $post_cts_clock sources] {
        set post_cts_net [$post_cts_block findNet [get_full_name $post_cts_source]]
        if {$post_cts_net eq "NULL"} {
            continue
        }
        set post_cts_sinks 0
        set post_cts_buffered 0
        foreach post_cts_iterm [$post_cts_net getITerms] {
            if {[$post_cts_iterm isOutputSignal]} {
                continue
            }
            if {[lsearch -exact $post_cts_tree_cells [[[$post_cts_iterm getInst] getMaster] getName]] >= 0} {
                set post_cts_buffered 1
            }
            incr post_cts_sinks
        }
        if {!$post_cts_buffered && $post_cts_sinks > 0 && $post_cts_sinks <= 10} {
            set post_cts_name [get_name $post_cts_clock]
            insert_buffer -net [$post_cts_net getName] -buffer_cell [lindex $post_cts_tree_cells end] \
                -buffer_name ${post_cts_name}_tree -net_name ${post_cts_name}_tree
            puts "backend_post_cts: clock $post_cts_name had $post_cts_sinks sinks and no tree, one buffer added"
        }
    }
}

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

if {[info exists ::env(SRAM_CLOCK_LEVEL)] && $::env(SRAM_CLOCK_LEVEL) > 0} {
    source $::env(FLOW_COMMON)/sram_clock.tcl
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# SDC_FILE is no longer set at this stage, so the level's SDC comes under
# a name of its own. Read again with the tree built, the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)

# The scan enable is held at 0 in the functional SDC. Freed here, the
# shift paths into the scan inputs get hold repair with the rest.
foreach post_cts_port $::env(BACKEND_FREE_PORTS) {
    unset_case_analysis [get_ports $post_cts_port]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The floorplan keeps the SRAM input nets whole for the placer and marks
# them hold_release. They take buffers from here on, and first lose the
# slew that they had while held whole.
set post_cts_released 0
foreach post_cts_net [$post_cts_block getNets] {
    set post_cts_mark [odb::dbBoolProperty_find $post_cts_net hold_release]
    if {$post_cts_mark ne "NULL" && [$post_cts_mark getValue]} {
        $post_cts_net setDoNotTouch 0
        incr post_cts_released
    }
}
puts "backend_post_cts: $post_cts_released nets released for repair"
repair_design_helper

# The tree stage aims at its own setup margin, and global routing, which
# reads SETUP_SLACK_MARGIN in a session of its own, at another
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper -setup
if {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY)} {
    repair_timing -recover_power 100 -setup_margin [recovery_margin $::env(CTS_SETUP_MARGIN)]
}

# Drive-1 cells on long nets near the margin
long_net_drivers

# Delay cells serve hold repair alone. Hold is repaired here only where
# the level gives the tree stage a hold margin (CTS_HOLD_MARGIN), and
# otherwise after global routing alone.
if {$::env(CTS_HOLD_MARGIN) ne "none"} {
    set post_cts_hold_margin $::env(HOLD_SLACK_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing_helper -hold
    set_dont_use $::env(HOLD_DELAY_CELLS)
    set ::env(HOLD_SLACK_MARGIN) $post_cts_hold_margin
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
backend_figures cts $::env(BACKEND_BUILD)/figures_cts.json

# The scan enable and other ports held constant in the constraints reach
# every flop, and are timed in no mode, so their trees are checked here.
foreach post_cts_port $::env(BACKEND_TREE_PORTS) {
    lassign [backend_port_tree $post_cts_port] post_cts_cells post_cts_sinks post_cts_widest
    if {$post_cts_widest > $::env(BACKEND_TREE_FANOUT)} {
        error "backend_post_cts: $post_cts_port drives up to $post_cts_widest loads a net, over $::env(BACKEND_TREE_FANOUT)"
    }
}
