# ============================================================================
# long_net_drivers.tcl
# Stronger cells for weak drivers of long nets
# ============================================================================

# The layer RC table prices a wire by its layers alone, and a long net in
# a crowded region couples to its neighbours beyond that average, so a
# weak cell turns the estimate's error into setup lost at sign-off (0.28 ns
# on one 180 um net in run SM12). A cell of drive d up to
# LONG_NET_DRIVER_MAX_DRIVE (1 unless set) on at least d times
# LONG_NET_DRIVER_CAP (pF) of estimated wire, on a path within
# LONG_NET_DRIVER_SLACK (ns) of failing, takes the cell of drive 2d. One
# without that twin (an XNOR, say) gets a LONG_NET_DRIVER_BUFFER after it
# where the level names one. The caller legalises.
proc long_net_drivers {} {
    if {![info exists ::env(LONG_NET_DRIVER_CAP)] || $::env(LONG_NET_DRIVER_CAP) eq "none"} {
        return
    }
    set min_cap [expr {$::env(LONG_NET_DRIVER_CAP) * 1e-12}]
    set max_drive 1
    if {[info exists ::env(LONG_NET_DRIVER_MAX_DRIVE)]} {
        set max_drive $::env(LONG_NET_DRIVER_MAX_DRIVE)
    }
    set max_slack $::env(LONG_NET_DRIVER_SLACK)
    set corner [sta::cmd_scene]
    set block [ord::get_db_block]
    set changed 0
    set buffered 0
    set examined 0

    # A cell without a stronger twin gets a buffer beside it where the
    # level names one
    set buffer ""
    if {[info exists ::env(LONG_NET_DRIVER_BUFFER)]} {
        set buffer $::env(LONG_NET_DRIVER_BUFFER)
    }

    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive] || $drive > $max_drive} {
            continue
        }

        # Flops, clock gates, delay cells, ties, diodes and fill keep their cells
        if {[regexp {sdfr|dfr|dly|tie|antenna|fill|decap|lgcp|dll|sighold} $base]} {
            continue
        }
        set twin [get_lib_cells -quiet */${base}_[expr {2 * $drive}]]
        if {[llength $twin] == 0 || [get_property [lindex $twin 0] dont_use]} {
            set twin {}
            if {$buffer eq ""} {
                continue
            }
        }
        set db_inst [$block findInst [get_full_name $inst]]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
            continue
        }

        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0} {
                continue
            }
            incr examined
            if {[$net wire_capacitance $corner max] < $drive * $min_cap} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack >= $max_slack} {
                continue
            }
            if {$twin eq {}} {
                lassign [$db_inst getLocation] buffer_x buffer_y
                set buffer_dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell $buffer -net [get_full_name $net] -buffer_name long_net_buffer \
                    -location [list [expr {double($buffer_x) / $buffer_dbu}] [expr {double($buffer_y) / $buffer_dbu}]]
                incr buffered
                continue
            }
            replace_cell [get_full_name $inst] [get_name [lindex $twin 0]]
            incr changed
            break
        }
    }
    puts "long_net_drivers: $changed of $examined outputs took the next drive, $buffered took a buffer"
}
