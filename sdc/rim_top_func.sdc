# ============================================================================
# rim_top_func.sdc
# Functional mode constraints of rim_top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# aclk is clk divided by two outside the block with rising edges aligned at
# the pins, so both start at 0 and every path between them is timed as a
# synchronous single-cycle path. No clock groups are set.
create_clock -name clk  -period  6.510 -waveform {0.000 3.255} [get_ports clk]
create_clock -name aclk -period 13.020 -waveform {0.000 6.510} [get_ports aclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interface: samples, frame strobe
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 2.6 [get_ports smp_in_*]
set_input_delay  {*}$core -min 0.0 [get_ports smp_in_*]
set_input_delay  {*}$core -max 3.0 [get_ports frame_strobe]
set_input_delay  {*}$core -min 0.0 [get_ports frame_strobe]
set_output_delay {*}$core -max 2.9 [get_ports smp_out_*]
set_output_delay {*}$core -min 0.0 [get_ports smp_out_*]

# ----------------------------------------------------------------------------
# AXI clock interface: AXI4-Lite slave, interrupt
# ----------------------------------------------------------------------------

set axi [at_mean_arrival aclk]

set_input_delay  {*}$axi -max 5.9 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$axi -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 5.9 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -max 5.9 [get_ports irq]
set_output_delay {*}$axi -min 0.0 [get_ports irq]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan data carries nothing in functional mode. A half-period budget against
# clk keeps the chain ends constrained without tying up the tester interface.
set_input_delay  {*}$core -max 3.255 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0   [get_ports scan_in*]
set_output_delay {*}$core -max 3.255 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n clears the core and partition reset synchronizers asynchronously. It
# is bounded to one clk cycle from the port, whatever the tree adds, and has
# no removal check because the synchronizers absorb a release near an edge.
# The zero input delay only gives the port its clock. The bound is set to
# clk, so it ends at the synchronizer clears alone. Without -to it also ends
# at the port's inputs of the scan bypass multiplexers, which the case
# analysis cuts in this mode, and leaves them as unclocked endpoints.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay  6.510 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n]

# aresetn clears the AXI reset synchronizer and is bounded alike to one aclk
# cycle, without a removal check, for the same reason
set_input_delay {*}$axi 0.0 [get_ports aresetn]
set_max_delay 13.020 -ignore_clock_latency -from [get_ports aresetn] -to [get_clocks aclk]
set_false_path -hold -from [get_ports aresetn]
