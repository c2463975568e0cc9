# ============================================================================
# rim_beam_func.sdc
# Functional mode constraints of rim_beam
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 6.510 -waveform {0.000 3.255} [get_ports clk]

set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The top launches every partition input from a register in the band between
# the partitions and captures every output in a register there, so each port
# path is one register-to-register path of 6.510 ns split at the pin. Less
# 0.20 ns of uncertainty, 6.31 ns remain:
#
#   outside, input   0.45 ns clock to output of the top's register (slow
#                    corner, 20 fF) and 1.50 ns for the repeated wire across
#                    the band, 1.95 ns in all
#   outside, output  1.50 ns for the wire back across the band and 0.45 ns
#                    for the top register's setup and its input buffer,
#                    1.95 ns in all
#   inside           6.31 - 1.95 = 4.36 ns from the pin to the first
#                    register, or from the last register to the pin
#
# Inside, every input is registered after at most a few gates and every
# output comes straight from a register, so 4.36 ns is ample and the band
# keeps the larger share it needs for a wire of about a millimetre.
set core [at_mean_arrival clk]

# Beam samples
set_input_delay  {*}$core -max 1.95 [get_ports bm_*]
set_input_delay  {*}$core -min 0.0  [get_ports bm_*]

# Sequencer controls
set_input_delay  {*}$core -max 1.95 [get_ports seq_*]
set_input_delay  {*}$core -min 0.0  [get_ports seq_*]

# Search configuration
set_input_delay  {*}$core -max 1.95 [get_ports cfg_*]
set_input_delay  {*}$core -min 0.0  [get_ports cfg_*]

# Peak list handshake
set_input_delay  {*}$core -max 1.95 [get_ports pk_ready]
set_input_delay  {*}$core -min 0.0  [get_ports pk_ready]
set_output_delay {*}$core -max 1.95 [get_ports -filter "direction == output" pk_*]
set_output_delay {*}$core -min 0.0  [get_ports -filter "direction == output" pk_*]

# Status
set_output_delay {*}$core -max 1.95 [get_ports sts_*]
set_output_delay {*}$core -min 0.0  [get_ports sts_*]

# Scan data carries nothing in functional mode. The same budget keeps the
# chain ends constrained once they are stitched.
set_input_delay  {*}$core -max 1.95 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 1.95 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n leaves a reset synchronizer in the top, so it is timed like any
# other input. Its paths to the registers' reset pins are recovery and
# removal checks.
set_input_delay  {*}$core -max 1.95 [get_ports rst_n]
set_input_delay  {*}$core -min 0.0  [get_ports rst_n]
