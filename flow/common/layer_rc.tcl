# ============================================================================
# layer_rc.tcl
# Reads layer_rc.csv into set_layer_rc and set_wire_rc
# ============================================================================

set rc_table [file join [file dirname [info script]] layer_rc.csv]
if {[info exists ::env(LAYER_RC_TABLE)]} {
    set rc_table $::env(LAYER_RC_TABLE)
}

set rc_handle [open $rc_table]
set rc_rows 0
set rc_header ""
while {[gets $rc_handle rc_line] >= 0} {
    set rc_line [string trim $rc_line]
    if {$rc_line eq "" || [string index $rc_line 0] eq "#"} {
        continue
    }
    if {$rc_header eq ""} {
        set rc_header $rc_line
        if {$rc_header ne "kind,name,resistance,capacitance"} {
            error "layer_rc: unexpected header in $rc_table: $rc_header"
        }
        continue
    }
    lassign [split $rc_line ,] rc_kind rc_name rc_resistance rc_capacitance
    switch -- $rc_kind {
        layer {
            set_layer_rc -layer $rc_name -resistance $rc_resistance -capacitance $rc_capacitance
        }
        via {
            set_layer_rc -via $rc_name -resistance $rc_resistance
        }
        wire {
            set_wire_rc -$rc_name -resistance $rc_resistance -capacitance $rc_capacitance
        }
        default {
            error "layer_rc: unknown kind '$rc_kind' in $rc_table"
        }
    }
    incr rc_rows
}
close $rc_handle

if {$rc_rows == 0} {
    error "layer_rc: no rows in $rc_table"
}
puts "layer_rc: $rc_rows rows from $rc_table"
