# ============================================================================
# rim_beam_shift.sdc
# Scan shift constraints of rim_beam
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The 25 MHz tester clock drives clk in shift
create_clock -name clk -period 40.000 -waveform {0.000 20.000} [get_ports clk]

set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high. scan_mode keeps every SRAM
# disabled and scan_en opens every clock gate, so only the chains are timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" *]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's limits give every port 10 ns in shift
set tester [at_mean_arrival clk]

set inputs [get_ports {rst_n bm_* seq_* cfg_* pk_ready scan_in*}]

set_input_delay  {*}$tester -max 10.0 $inputs
set_input_delay  {*}$tester -min 0.0  $inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0  [all_outputs]
