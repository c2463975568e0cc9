# ============================================================================
# pnr_messages.tcl
# laypnr timer warnings that the flat timing sorts
# ============================================================================

# Warnings of read_spef by kind, each pattern catching the name it reports.
# The first that matches a line decides its kind.
set spef_warning_patterns {
    summed_port_nets {several entries for (\S+) are summed\.$}
    unmatched_nets   {there is no net (\S+)\.$}
    unmatched_pins   {net \S+ has no pin (\S+)\.$}
    unmatched_nodes  {net \S+ has no node (\S+)\.$}
}

# Loads that the parasitic networks leave unjoined, counted when delays are
# first found
set unjoined_loads_pattern {(\d+) loads of \d+ nets are not joined}
