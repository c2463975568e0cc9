# ============================================================================
# backend_pre_cts.tcl
# Tracks, rails, regions and clock nets ahead of the clock tree
# ============================================================================

source $::env(BACKEND_TRACKS)
source $::env(FLOW_COMMON)/backend_macro_rows.tcl

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# The floorplan marks every SRAM input net dont_touch until hold repair,
# the clock pins' net too, and the tree builder leaves such a net without
# a tree. Every net of the clock network, through the clock cells of the
# technology set-up, is freed here.
set pre_cts_block [ord::get_db_block]
set pre_cts_cells $::env(CLOCK_CELLS)
set pre_cts_queue {}
foreach pre_cts_clock [all_clocks] {
    foreach pre_cts_source [get_property $pre_cts_clock sources] {
        set pre_cts_net [$pre_cts_block findNet [get_full_name $pre_cts_source]]
        if {$pre_cts_net ne "NULL"} {
            lappend pre_cts_queue $pre_cts_net
        }
    }
}

set pre_cts_freed 0
set pre_cts_seen [dict create]
while {$pre_cts_queue ne {}} {
    set pre_cts_queue [lassign $pre_cts_queue pre_cts_net]
    if {[dict exists $pre_cts_seen [$pre_cts_net getName]]} {
        continue
    }
    dict set pre_cts_seen [$pre_cts_net getName] 1
    if {[$pre_cts_net isDoNotTouch]} {
        $pre_cts_net setDoNotTouch 0
        incr pre_cts_freed
    }
    foreach pre_cts_iterm [$pre_cts_net getITerms] {
        set pre_cts_inst [$pre_cts_iterm getInst]
        if {[$pre_cts_iterm isOutputSignal]
                || [lsearch -exact $pre_cts_cells [[$pre_cts_inst getMaster] getName]] < 0} {
            continue
        }
        foreach pre_cts_output [$pre_cts_inst getITerms] {
            if {[$pre_cts_output isOutputSignal] && [$pre_cts_output getNet] ne "NULL"} {
                lappend pre_cts_queue [$pre_cts_output getNet]
            }
        }
    }
}
puts "backend_pre_cts: [dict size $pre_cts_seen] clock nets, $pre_cts_freed freed from dont_touch"

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# The regions keep logic in the SRAM channels through placement. Tree and
# repair cells join no group, and the legaliser keeps them out of every
# region, so a channel's registers were clocked from hundreds of microns
# away (up to 0.8 ns of clock slew). Placed cells stay where they are and
# later legalisation moves them little, so the regions end here.
set pre_cts_regions 0
foreach pre_cts_group [$pre_cts_block getGroups] {
    set pre_cts_region [$pre_cts_group getRegion]
    odb::dbGroup_destroy $pre_cts_group
    if {$pre_cts_region ne "NULL"} {
        odb::dbRegion_destroy $pre_cts_region
        incr pre_cts_regions
    }
}
puts "backend_pre_cts: $pre_cts_regions placement regions removed"

# ----------------------------------------------------------------------------
# Tool settings
# ----------------------------------------------------------------------------

if {[info exists ::env(BACKEND_TOOL_TCL)] && $::env(BACKEND_TOOL_TCL) ne ""} {
    source $::env(BACKEND_TOOL_TCL)
}
