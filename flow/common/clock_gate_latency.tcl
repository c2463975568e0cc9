# ============================================================================
# clock_gate_latency.tcl
# Early ideal latency at clock gates before the tree
# ============================================================================

# With ideal clocks a clock gate is clocked with its registers, but the tree
# reaches it a stage or two earlier, so its enable check is tighter than the
# placement sees. The gates' clock pins take CLOCK_GATE_LATENCY (ns, from
# the routed layout's gate-to-register delay) as ideal latency, which no
# later stage reads once the clocks are propagated.
if {[info exists ::env(CLOCK_GATE_LATENCY)] && $::env(CLOCK_GATE_LATENCY) != 0} {
    set latency_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
    if {[llength $latency_gates] > 0} {
        set_clock_latency $::env(CLOCK_GATE_LATENCY) [get_pins -of_objects $latency_gates -filter "name == CLK"]
    }
    puts "clock_gate_latency: $::env(CLOCK_GATE_LATENCY) ns at [llength $latency_gates] clock gates"
}
