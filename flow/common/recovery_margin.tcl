# ============================================================================
# recovery_margin.tcl
# Setup margin of the area recovery after placement
# ============================================================================

# A recovery after placement spends slack that the earlier stages have
# already judged, and the paths that end near failing then lose setup to
# it after their stage. With RECOVERY_SETUP_FLOOR (ns) set, the recovery
# of the later stages keeps every path at least that far from failing, or
# at the stage's own margin if that is more.
proc recovery_margin {stage_margin} {
    if {[info exists ::env(RECOVERY_SETUP_FLOOR)] && $::env(RECOVERY_SETUP_FLOOR) ne "none"} {
        return [expr {max($stage_margin, $::env(RECOVERY_SETUP_FLOOR))}]
    }
    return $stage_margin
}
