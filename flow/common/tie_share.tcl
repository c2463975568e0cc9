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
        set pins [lsort -integer -index 1 $pins]
        for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
            set group [lrange $pins $start [expr {$start + $tie_fanout - 1}]]
            lassign [lindex $group 0] first_pin first_x first_tie first_net
            set marked [$first_net isDoNotTouch]
            $first_net setDoNotTouch 0
            foreach entry [lrange $group 1 end] {
                lassign $entry pin x tie net
                $net setDoNotTouch 0
                $pin disconnect
                $pin connect $first_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr tie_removed
            }
            $first_net setDoNotTouch $marked
            incr tie_kept
        }
    }
}
puts "tie_share: $tie_kept tie cells serve the SRAMs' tied pins, $tie_removed removed"
