# ============================================================================
# rc_correlate.tcl
# Routed length per layer and vias per net
# ============================================================================

# RC_DATABASE is a routed database and RC_OUTPUT the table written, one
# line per signal or clock net, lengths in um and vias as cut counts.

read_db $::env(RC_DATABASE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set metals {}
set cuts   {}
foreach layer [$tech getLayers] {
    switch -- [$layer getType] {
        ROUTING { lappend metals [$layer getName] }
        CUT     { lappend cuts [$layer getName] }
    }
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set handle [open $::env(RC_OUTPUT) w]
puts $handle [join [concat net type $metals $cuts] \t]

set net_count 0
set skipped   0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr skipped
        continue
    }
    foreach name [concat $metals $cuts] {
        set amount($name) 0
    }

    # A via leaves the path on the via's other layer at the same point
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last  {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] == 2} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0])
                                + abs([lindex $point 1] - [lindex $last 1])}]
                set amount($layer) [expr {$amount($layer) + $step}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            set top    [$via getTopLayer]
            incr amount([[$bottom getUpperLayer] getName])
            set layer [expr {[$bottom getName] eq $layer ? [$top getName] : [$bottom getName]}]
        }
    }
    odb::delete_dbWireDecoder $decoder

    set row [list [$net getName] [string tolower $type]]
    foreach name $metals {
        lappend row [format %.3f [expr {$amount($name) / $units}]]
    }
    foreach name $cuts {
        lappend row $amount($name)
    }
    puts $handle [join $row \t]
    incr net_count
}
close $handle
puts "rc_correlate: $net_count nets written to $::env(RC_OUTPUT), $skipped without wires"
