# ============================================================================
# hold_repair.tcl
# Timing repair behind the clock tree, delay cells for hold alone
# ============================================================================

# Used as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING = 1. The flow has unset
# SDC_FILE by this step, so the level names its constraints in LEVEL_SDC.
# Read again with the tree marked built, they propagate the clocks.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Setup
repair_timing_helper -setup

# Nets kept whole for the placer
set hold_released 0
foreach hold_net [[ord::get_db_block] getNets] {
    set hold_mark [odb::dbBoolProperty_find $hold_net hold_release]
    if {$hold_mark ne "NULL" && [$hold_mark getValue]} {
        $hold_net setDoNotTouch 0
        incr hold_released
    }
}
puts "hold_repair: $hold_released nets released for hold repair"

# Hold
# The delay cells are barred everywhere else, so that no other repair
# spends their area, and are released for this call alone.
set hold_delay_cells {}
set hold_list [open $::env(PLATFORM_DIR)/cells/delay.txt]
foreach hold_line [split [read $hold_list] "\n"] {
    if {[regexp {^\s*(#|$)} $hold_line]} {
        continue
    }
    lappend hold_delay_cells [lindex $hold_line 0]
}
close $hold_list
if {$hold_delay_cells eq {}} {
    error "hold_repair: no delay cells in $::env(PLATFORM_DIR)/cells/delay.txt"
}

unset_dont_use $hold_delay_cells
repair_timing_helper -hold
set_dont_use $hold_delay_cells
puts "hold_repair: [llength $hold_delay_cells] delay cells released for hold repair and barred again"

detailed_placement
check_placement -verbose
