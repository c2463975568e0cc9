# ============================================================================
# edge_pins.tcl
# Places every port on one die edge in group order
# ============================================================================

# PIN_EDGE names the edge and PIN_GROUPS the port patterns in order along
# it, west to east or south to north. Groups are spread over the edge with
# a gap between them, bits in name order. A port that no group matches, or
# that two groups match, stops the run.

set pin_block [ord::get_db_block]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set pin_die   [$pin_block getDieArea]
set pin_edge  $::env(PIN_EDGE)
set pin_layer $::env(PIN_LAYER)
set pin_clear $::env(PIN_CORNER_CLEARANCE)

proc pin_sort_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [format "%s %06d" $base $bit]
    }
    return "$name 000000"
}

# Groups
set pin_names [lsort [lmap bterm [$pin_block getBTerms] {$bterm getName}]]
set pin_groups {}
set pin_taken [dict create]
foreach pattern $::env(PIN_GROUPS) {
    set members {}
    foreach name $pin_names {
        if {[string match $pattern $name]} {
            if {[dict exists $pin_taken $name]} {
                error "edge_pins: $name matches [dict get $pin_taken $name] and $pattern"
            }
            dict set pin_taken $name $pattern
            lappend members $name
        }
    }
    if {$members eq {}} {
        error "edge_pins: group $pattern matches no port"
    }
    set members [lsort -command {apply {{a b} {string compare [pin_sort_key $a] [pin_sort_key $b]}}} $members]
    lappend pin_groups $members
}
foreach name $pin_names {
    if {![dict exists $pin_taken $name]} {
        error "edge_pins: port $name is in no group"
    }
}

# Positions
switch -- $pin_edge {
    south { set pin_from [$pin_die xMin]; set pin_to [$pin_die xMax]; set pin_fixed [$pin_die yMin] }
    north { set pin_from [$pin_die xMin]; set pin_to [$pin_die xMax]; set pin_fixed [$pin_die yMax] }
    west  { set pin_from [$pin_die yMin]; set pin_to [$pin_die yMax]; set pin_fixed [$pin_die xMin] }
    east  { set pin_from [$pin_die yMin]; set pin_to [$pin_die yMax]; set pin_fixed [$pin_die xMax] }
    default { error "edge_pins: unknown edge $pin_edge" }
}
set pin_from  [expr {$pin_from / double($pin_dbu) + $pin_clear}]
set pin_to    [expr {$pin_to   / double($pin_dbu) - $pin_clear}]
set pin_fixed [expr {$pin_fixed / double($pin_dbu)}]

# One slot for each pin and one empty slot between groups
set pin_count [llength [dict keys $pin_taken]]
set pin_slots [expr {$pin_count + [llength $pin_groups] - 1}]
set pin_step  [expr {($pin_to - $pin_from) / max(1, $pin_slots - 1)}]

set pin_slot 0
foreach members $pin_groups {
    foreach name $members {
        set along [expr {$pin_from + $pin_slot * $pin_step}]
        if {$pin_edge in {south north}} {
            set location [list $along $pin_fixed]
        } else {
            set location [list $pin_fixed $along]
        }
        place_pin -pin_name $name -layer $pin_layer -location $location -force_to_die_boundary
        incr pin_slot
    }
    incr pin_slot
}
puts "edge_pins: $pin_count pins on the $pin_edge edge in [llength $pin_groups] groups, [format %.2f $pin_step] um apart"
