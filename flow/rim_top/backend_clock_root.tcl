# ============================================================================
# backend_clock_root.tcl
# Shared set-up before the tree, then the clock root buffer
# ============================================================================

source $::env(FLOW_COMMON)/backend_pre_cts.tcl

# ----------------------------------------------------------------------------
# Root buffer at the die centre
# ----------------------------------------------------------------------------

set clock_root_block [ord::get_db_block]
set clock_root_die   [$clock_root_block getDieArea]
set clock_root_dbu   [$clock_root_block getDbUnitsPerMicron]
set clock_root_x     [expr {([$clock_root_die xMin] + [$clock_root_die xMax]) / 2.0 / $clock_root_dbu}]
set clock_root_y     [expr {([$clock_root_die yMin] + [$clock_root_die yMax]) / 2.0 / $clock_root_dbu}]

set clock_root_net $::env(RIM_TOP_CLOCK_ROOT)
insert_buffer -net $clock_root_net -buffer_cell $::env(RIM_TOP_CLOCK_ROOT_CELL) \
    -location [list $clock_root_x $clock_root_y] \
    -buffer_name ${clock_root_net}_root -net_name ${clock_root_net}_root
puts [format "backend_clock_root: %s root buffer at %.2f %.2f um" $clock_root_net $clock_root_x $clock_root_y]
