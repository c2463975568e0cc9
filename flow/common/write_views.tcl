# ============================================================================
# write_views.tcl
# Abstract and one corner's timing model of a level
# ============================================================================

# One session writes one corner, with only that corner's Liberty loaded,
# because with several corners loaded a view takes the slow corner's
# clock-to-output. The SDC has no set_driving_cell, which would otherwise
# bind the slow library's buffer into every arc.

set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set out    $::env(VIEW_DIR)

foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(LEVEL_RESULTS)/${stage}.odb

# Behind the tree the clocks are propagated
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_COMMON)/layer_rc.tcl
if {$stage in {5_route 6_final}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_${corner} -cell_name $level $out/${level}_${corner}.lib
puts "write_views: $out/${level}_${corner}.lib from $stage"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/${level}.lef
    puts "write_views: $out/${level}.lef from $stage"
}
