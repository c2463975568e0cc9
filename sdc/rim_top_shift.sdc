# ============================================================================
# rim_top_shift.sdc
# Scan shift constraints of rim_top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives clk and aclk with the same 25 MHz clock
create_clock -name clk  -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0.0 20.0} [get_ports aclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: scan mode bypasses the reset synchronizers and disables the SRAMs,
# scan enable opens every clock gate and selects the scan inputs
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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# The resets reach the registers through the scan bypass and are timed like
# any other tester input
set core [at_mean_arrival clk]

set core_inputs [get_ports {smp_in_* frame_strobe rst_n scan_in*}]
set core_outputs [get_ports {smp_out_* scan_out*}]

set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min  0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min  0.0 $core_outputs

# ----------------------------------------------------------------------------
# AXI clock ports
# ----------------------------------------------------------------------------

set axi [at_mean_arrival aclk]

set axi_inputs  [get_ports -filter "direction == input" {s_axi_* aresetn}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]

set_input_delay  {*}$axi -max 10.0 $axi_inputs
set_input_delay  {*}$axi -min  0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min  0.0 $axi_outputs

# The AXI reset synchronizer absorbs a release of aresetn near an aclk edge,
# as in functional mode, so its two stages have no removal check. The
# registers that the scan bypass resets from the port keep theirs.
set_false_path -hold -from [get_ports aresetn] -to [get_pins {u_reset_ctrl.u_axi_sync.stage*/RESET_B}]
