# ============================================================================
# clock_gate_latency.tcl
# Early ideal latency at clock gates before the tree
# ============================================================================

# With ideal clocks a clock gate is clocked with its registers, but the tree
# reaches it a stage or two earlier, so its enable check is tighter than the
# placement sees. The gates' clock pins take CLOCK_GATE_LATENCY (ns, from
# the routed layout's gate-to-register delay) as ideal latency, which no
# later stage reads once the clocks are propagated.
#
# Ideal latency set on a pin carries to every pin behind it, which would
# clock the gated registers early too, while the tree balances them with
# the rest. The pins that the gates clock therefore take 0 ns.
if {[info exists ::env(CLOCK_GATE_LATENCY)] && $::env(CLOCK_GATE_LATENCY) != 0} {
    set latency_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
    set latency_sinks {}
    if {[llength $latency_gates] > 0} {
        set_clock_latency $::env(CLOCK_GATE_LATENCY) [get_pins -of_objects $latency_gates -filter "name == CLK"]

        set latency_block [ord::get_db_block]
        foreach latency_gate $latency_gates {
            set latency_net [[[$latency_block findInst [get_full_name $latency_gate]] findITerm GCLK] getNet]
            if {$latency_net eq "NULL"} {
                continue
            }
            foreach latency_iterm [$latency_net getITerms] {
                if {![$latency_iterm isOutputSignal]} {
                    lappend latency_sinks [$latency_iterm getName]
                }
            }
        }
        if {[llength $latency_sinks] > 0} {
            set_clock_latency 0 [get_pins $latency_sinks]
        }
    }
    puts "clock_gate_latency: $::env(CLOCK_GATE_LATENCY) ns at [llength $latency_gates] clock gates,\
          0 ns at the [llength $latency_sinks] pins behind them"
}

# ----------------------------------------------------------------------------
# Hard-block clock pins
# ----------------------------------------------------------------------------

# With ideal clocks the timer clocks a hard block's captures early by the
# view's shortest clock tree path, while the tree balances the block's
# latest registers with the level's own, so inputs into the block read
# optimistic until the tree is built. The block's clock pins take
# BLOCK_CLOCK_LATENCY (ns) as early latency on top of that path. Launches
# from the block keep the view's longest path.
if {[info exists ::env(BLOCK_CLOCK_LATENCY)] && $::env(BLOCK_CLOCK_LATENCY) != 0} {
    set latency_pins {}
    foreach latency_block $::env(BLOCK_CELLS) {
        foreach latency_port $::env(BLOCK_CLOCK_PORTS) {
            foreach latency_pin [get_pins -quiet -of_objects \
                                     [get_cells -quiet -hierarchical -filter "ref_name == $latency_block"] \
                                     -filter "name == $latency_port"] {
                lappend latency_pins $latency_pin
            }
        }
    }
    if {[llength $latency_pins] == 0} {
        error "clock_gate_latency: no clock pin of $::env(BLOCK_CELLS) for BLOCK_CLOCK_LATENCY"
    }
    set_clock_latency -min $::env(BLOCK_CLOCK_LATENCY) $latency_pins
    puts "clock_gate_latency: $::env(BLOCK_CLOCK_LATENCY) ns early latency at [llength $latency_pins] hard-block clock pins"
}
