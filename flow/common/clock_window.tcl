# ============================================================================
# clock_window.tcl
# Worst clk and aclk crossings at one corner
# ============================================================================

# The paths between clk and aclk are timed as synchronous, so a skew
# between the two pins adds to every one of them. One session times one
# corner on the routed top with sign-off's extraction of that corner and
# the partitions as their routed views, and writes the worst setup and
# hold slack in each direction from register to register, with the clock
# uncertainty of the constraints in place. Ports are left out, since their
# budgets count from the block's own clock arrival.
foreach liberty $::env(WINDOW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(WINDOW_DB)

set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

set handle [open $::env(WINDOW_OUT) w]
puts $handle "corner\tfrom\tto\tcheck\tslack_ns\tendpoint"
foreach {from to} {clk aclk aclk clk} {
    foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
                      -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            error "clock_window: no $check path from $from to $to"
        }
        set end [lindex $ends 0]
        puts $handle [join [list $::env(WINDOW_CORNER) $from $to $check \
                                [format %.3f [expr {[$end slack] * 1e9}]] \
                                [get_full_name [$end pin]]] \t]
    }
}
close $handle
puts "clock_window: $::env(WINDOW_OUT)"
