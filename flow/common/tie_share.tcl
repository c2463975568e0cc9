# ============================================================================
# tie_share.tcl
# Shared tie cells at the SRAMs' unused pins
# ============================================================================

# The floorplan keeps every SRAM input net whole, so the repairs never merge
# the tie cells on the SRAMs' BIST pins, one cell a pin. After global
# placement the tied pins of each SRAM share ties, eight pins a tie (the
# cells' fanout limit), in order along the SRAM's edge.

set tie_block  [ord::get_db_block]
set tie_fanout 8
set tie_span   1e9
if {[info exists ::env(TIE_SHARE_SPAN)]} {
    set tie_span [expr {$::env(TIE_SHARE_SPAN) * [$tie_block getDbUnitsPerMicron]}]
}

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# SRAMs first, since ties are removed below
set tie_srams {}
foreach tie_inst [$tie_block getInsts] {
    if {[[$tie_inst getMaster] getType] eq "BLOCK"} {
        lappend tie_srams $tie_inst
    }
}

set tie_removed 0
set tie_kept    0
set tie_nets    {}
foreach tie_sram $tie_srams {

    # Pins alone on the net of a tie cell, by the tie's kind
    set tie_pins [dict create]
    foreach iterm [$tie_sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
            continue
        }
        set driver [tie_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set kind [[$driver getMaster] getName]
        if {$kind ni {sg13g2_tielo sg13g2_tiehi}} {
            continue
        }
        set box [$iterm getBBox]
        dict lappend tie_pins $kind [list $iterm [$box xMin] $driver $net]
    }

    dict for {kind pins} $tie_pins {
        set groups {}
        set group {}
        foreach entry [lsort -integer -index 1 $pins] {
            if {[llength $group] == $tie_fanout
                    || ($group ne {} && [lindex $entry 1] - [lindex $group 0 1] > $tie_span)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group

        # The tie of the middle pin stays
        foreach group $groups {
            set middle [expr {[llength $group] / 2}]
            lassign [lindex $group $middle] kept_pin kept_x kept_tie kept_net
            set marked [$kept_net isDoNotTouch]
            $kept_net setDoNotTouch 0
            foreach entry [lreplace $group $middle $middle] {
                lassign $entry pin x tie net
                $net setDoNotTouch 0
                $pin disconnect
                $pin connect $kept_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr tie_removed
            }
            $kept_net setDoNotTouch $marked
            lappend tie_nets $kept_net
            incr tie_kept
        }
    }
}
puts "tie_share: $tie_kept tie cells serve the SRAMs' tied pins, $tie_removed removed"
