# ============================================================================
# rim_top_func.sdc
# Constraints of the small top netlist
# ============================================================================

source /opt/signoff/sdc.tcl

create_clock -name clk -period 6.510 [get_ports clk]
set_propagated_clock [all_clocks]

set core [at_mean_arrival clk]
set_input_delay  {*}$core 1.0 [get_ports {in rst_n}]
set_output_delay {*}$core 1.0 [get_ports out]
