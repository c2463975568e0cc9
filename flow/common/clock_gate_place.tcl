# ============================================================================
# clock_gate_place.tcl
# Clock gates moved to the registers they clock, ahead of the placement repair
# ============================================================================

# The placer weighs no clock net, so a clock gate lands beside the logic of
# its enable. The tree builder then moves the gate to the registers it
# clocks, and the enable's wire grows after the placed timing was read. At
# the top of layout TB29 u_merge.u_store_gate moved 499 um east, and its
# enable lost 1.47 ns from placement to sign-off against the placement's
# margin of 0.40 ns. With CLOCK_GATE_PLACE = 1 each gate moves to the centre
# of the cells on its gated clock net before the placement repair, so the
# repair and the placed timing see the enable's wire, and legalisation
# gives the gate its site.
if {[info exists ::env(CLOCK_GATE_PLACE)] && $::env(CLOCK_GATE_PLACE)} {
    set gate_place_block [ord::get_db_block]
    set gate_place_um    [$gate_place_block getDbUnitsPerMicron]
    set gate_place_moved 0
    set gate_place_total 0.0
    set gate_place_far   0.0
    foreach gate_place_inst [$gate_place_block getInsts] {
        if {![string match "sg13g2_*lgcp*" [[$gate_place_inst getMaster] getName]]} {
            continue
        }
        set gate_place_net [[$gate_place_inst findITerm GCLK] getNet]
        if {$gate_place_net eq "NULL"} {
            continue
        }
        set gate_place_x 0.0
        set gate_place_y 0.0
        set gate_place_sinks 0
        foreach gate_place_iterm [$gate_place_net getITerms] {
            if {[$gate_place_iterm isOutputSignal]} {
                continue
            }
            set gate_place_box [[$gate_place_iterm getInst] getBBox]
            set gate_place_x [expr {$gate_place_x + ([$gate_place_box xMin] + [$gate_place_box xMax]) / 2.0}]
            set gate_place_y [expr {$gate_place_y + ([$gate_place_box yMin] + [$gate_place_box yMax]) / 2.0}]
            incr gate_place_sinks
        }
        if {$gate_place_sinks == 0} {
            continue
        }
        set gate_place_master [$gate_place_inst getMaster]
        set gate_place_new_x [expr {round($gate_place_x / $gate_place_sinks - [$gate_place_master getWidth] / 2.0)}]
        set gate_place_new_y [expr {round($gate_place_y / $gate_place_sinks - [$gate_place_master getHeight] / 2.0)}]
        lassign [$gate_place_inst getLocation] gate_place_old_x gate_place_old_y
        set gate_place_distance [expr {(abs($gate_place_new_x - $gate_place_old_x)
                                        + abs($gate_place_new_y - $gate_place_old_y)) / double($gate_place_um)}]
        $gate_place_inst setLocation $gate_place_new_x $gate_place_new_y
        incr gate_place_moved
        set gate_place_total [expr {$gate_place_total + $gate_place_distance}]
        set gate_place_far   [expr {max($gate_place_far, $gate_place_distance)}]
    }
    puts [format "clock_gate_place: %d clock gates moved to their registers, %.0f um in all, up to %.0f um" \
              $gate_place_moved $gate_place_total $gate_place_far]
}
