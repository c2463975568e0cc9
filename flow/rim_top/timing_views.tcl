# ============================================================================
# timing_views.tcl
# Placed timing of rim_top with the partition views
# ============================================================================

# The shared report reads the platform's Liberty alone, which leaves every
# path into and out of the partitions untimed. Their views are read first,
# and the shared report then writes its files as before.
foreach liberty $::env(RIM_TOP_VIEW_LIBS) {
    read_liberty $liberty
}
source $::env(FLOW_COMMON)/report_timing.tcl
