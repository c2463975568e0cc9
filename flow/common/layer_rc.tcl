# ============================================================================
# layer_rc.tcl
# Applies layer_rc.csv to each corner of the session
# ============================================================================

# Each level has its own table beside its settings, because the top's long
# Metal4 and Metal5 runs couple far more than the partition's
if {[info exists ::env(LAYER_RC_TABLE)]} {
    set rc_table $::env(LAYER_RC_TABLE)
} else {
    set rc_block [ord::get_db_block]
    if {$rc_block eq "NULL"} {
        error "layer_rc: no design loaded and no LAYER_RC_TABLE given"
    }
    set rc_table [file join [file dirname [file dirname [file normalize [info script]]]] \
        [$rc_block getName] layer_rc.csv]
}
if {![file exists $rc_table]} {
    error "layer_rc: no table $rc_table"
}

# ----------------------------------------------------------------------------
# Rows by corner
# ----------------------------------------------------------------------------

set rc_handle [open $rc_table]
set rc_header ""
set rc_rows [dict create]
while {[gets $rc_handle rc_line] >= 0} {
    set rc_line [string trim $rc_line]
    if {$rc_line eq "" || [string index $rc_line 0] eq "#"} {
        continue
    }
    if {$rc_header eq ""} {
        set rc_header $rc_line
        if {$rc_header ne "corner,kind,name,resistance,capacitance"} {
            error "layer_rc: unexpected header in $rc_table: $rc_header"
        }
        continue
    }
    set rc_fields [split $rc_line ,]
    if {[llength $rc_fields] != 5} {
        error "layer_rc: [llength $rc_fields] fields, not 5, in $rc_table: $rc_line"
    }
    dict lappend rc_rows [lindex $rc_fields 0] [lrange $rc_fields 1 end]
}
close $rc_handle

# ----------------------------------------------------------------------------
# Session corners
# ----------------------------------------------------------------------------

set rc_applied 0
foreach rc_scene [sta::scenes] {
    # A scene is an object with a name in some timers and a plain name in
    # others
    if {[catch {$rc_scene name} rc_corner]} {
        set rc_corner $rc_scene
    }
    set rc_source $rc_corner

    # A session without define_corners has one corner, named default. It
    # takes the rows of the corner whose standard-cell Liberty is loaded,
    # because such sessions read the libraries of one corner alone.
    if {$rc_corner eq "default"} {
        set rc_found {}
        foreach rc_library [get_libs *] {
            if {[regexp {^sg13g2_stdcell_([a-z]+)_} [get_name $rc_library] -> rc_library_corner]} {
                lappend rc_found $rc_library_corner
            }
        }
        set rc_found [lsort -unique $rc_found]
        if {[llength $rc_found] != 1} {
            error "layer_rc: the default corner needs the cells of one corner loaded, found {$rc_found}"
        }
        set rc_source [lindex $rc_found 0]
    }
    if {![dict exists $rc_rows $rc_source]} {
        error "layer_rc: no rows for corner $rc_source in $rc_table"
    }

    foreach rc_row [dict get $rc_rows $rc_source] {
        lassign $rc_row rc_kind rc_name rc_resistance rc_capacitance
        switch -- $rc_kind {
            layer {
                set_layer_rc -layer $rc_name -resistance $rc_resistance -capacitance $rc_capacitance \
                    -corner $rc_corner
            }
            via {
                set_layer_rc -via $rc_name -resistance $rc_resistance -corner $rc_corner
            }
            wire {
                set_wire_rc -$rc_name -resistance $rc_resistance -capacitance $rc_capacitance \
                    -corner $rc_corner
            }
            default {
                error "layer_rc: unknown kind '$rc_kind' in $rc_table"
            }
        }
    }
    puts "layer_rc: [llength [dict get $rc_rows $rc_source]] rows of $rc_source from $rc_table on corner $rc_corner"
    incr rc_applied
}

if {$rc_applied == 0} {
    error "layer_rc: the session has no corners"
}
