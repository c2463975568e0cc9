# ============================================================================
# backend_clock_skew.tcl
# aclk delayed to clk at the crossing registers, then shared repair
# ============================================================================

# The tree builder balances each clock alone, and the aclk tree, with a
# few hundred sinks, ends about 1 ns before the clk tree, which is balanced
# against the partitions' insertion delay. The crossings between the two
# clocks are timed as synchronous, so buffers of the clock list are put
# ahead of the aclk tree until its mean arrival at the crossing registers
# comes within one buffer of that of clk.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
estimate_parasitics -placement

proc skew_clock_arrival {pin} {
    foreach candidate [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        if {[get_property $candidate is_clock]} {
            return [get_property $candidate arrival_max_rise]
        }
    }
    return {}
}

# Mean arrival of the fast and the slow clock at the registers of their
# crossings, in both directions
proc skew_crossing_arrivals {fast slow} {
    set fast_arrivals {}
    set slow_arrivals {}
    foreach {from to} [list $fast $slow $slow $fast] {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [skew_clock_arrival [get_property $path_end startpoint]]
            set end   [skew_clock_arrival [$path_end pin]]
            if {$from eq $fast} {
                lappend fast_arrivals {*}$start
                lappend slow_arrivals {*}$end
            } else {
                lappend slow_arrivals {*}$start
                lappend fast_arrivals {*}$end
            }
        }
    }
    if {$fast_arrivals eq {} || $slow_arrivals eq {}} {
        error "backend_clock_skew: no crossing between $fast and $slow"
    }
    return [list [expr {[tcl::mathop::+ {*}$fast_arrivals] / [llength $fast_arrivals]}] \
                 [expr {[tcl::mathop::+ {*}$slow_arrivals] / [llength $slow_arrivals]}]]
}

set skew_port   $::env(RIM_TOP_DELAYED_CLOCK)
set skew_cell   $::env(RIM_TOP_DELAY_CLOCK_CELL)
set skew_limit  $::env(RIM_TOP_DELAY_CLOCK_MAX)
set skew_block  [ord::get_db_block]
set skew_dbu    [$skew_block getDbUnitsPerMicron]
set skew_bterm  [$skew_block findBTerm $skew_port]
lassign [$skew_bterm getFirstPinLocation] found skew_x skew_y

lassign [skew_crossing_arrivals $::env(RIM_TOP_CLOCK_ROOT) $skew_port] skew_reference skew_arrival
puts [format "backend_clock_skew: crossings at %.3f ns on %s and %.3f ns on %s" \
    $skew_reference $::env(RIM_TOP_CLOCK_ROOT) $skew_arrival $skew_port]

set skew_added 0
set skew_step 0.0
while {$skew_added < $skew_limit && $skew_reference - $skew_arrival > $skew_step / 2} {
    set skew_before $skew_arrival
    insert_buffer -net $skew_port -buffer_cell $skew_cell \
        -location [list [expr {double($skew_x) / $skew_dbu}] [expr {double($skew_y) / $skew_dbu + 10.0}]] \
        -buffer_name ${skew_port}_delay -net_name ${skew_port}_delay
    incr skew_added
    estimate_parasitics -placement
    lassign [skew_crossing_arrivals $::env(RIM_TOP_CLOCK_ROOT) $skew_port] skew_reference skew_arrival
    set skew_step [expr {$skew_arrival - $skew_before}]
}
puts [format "backend_clock_skew: %d buffers ahead of %s, crossings at %.3f ns against %.3f ns" \
    $skew_added $skew_port $skew_arrival $skew_reference]

source $::env(FLOW_COMMON)/backend_post_cts.tcl
