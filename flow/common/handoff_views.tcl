# ============================================================================
# handoff_views.tcl
# Hand-off abstract and one corner's timing model
# ============================================================================

# One session writes one corner, with only that corner's libraries loaded,
# and the constraints come without set_driving_cell, which would bind the
# slow library's buffer into every arc. The parasitics are the sign-off
# extraction of the same corner, which the hand-off delivers beside it.

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The model would otherwise carry any source latency of the constraints
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_${corner} -cell_name $level $out/${level}_${corner}.lib
puts "handoff_views: $out/${level}_${corner}.lib"

if {$::env(HANDOFF_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/${level}.lef
    puts "handoff_views: $out/${level}.lef"
}
