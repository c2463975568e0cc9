# ============================================================================
# config_backend.mk
# Flow settings of rim_top from the clock tree on
# ============================================================================

include $(FLOW_ROOT)/flow/rim_top/config.mk
include $(FLOW_ROOT)/flow/common/backend_settings.mk

LEVEL_DIR = $(FLOW_ROOT)/flow/rim_top

# ----------------------------------------------------------------------------
# Partition views and layout
# ----------------------------------------------------------------------------

# The partition's routed Liberty, as at placement, so that the tree is
# balanced against its insertion delay (1.39 to 1.90 ns at the slow corner)
# and the top is timed as sign-off times it
RIM_BEAM_BACKEND  = $(dir $(BACKEND_BUILD))rim_beam
RIM_BEAM_SLOW_LIB = $(RIM_BEAM_BACKEND)/views/rim_beam_slow.lib
RIM_BEAM_FAST_LIB = $(RIM_BEAM_BACKEND)/views/rim_beam_fast.lib
RIM_BEAM_TYP_LIB  = $(RIM_BEAM_BACKEND)/views/rim_beam_typ.lib
RIM_BEAM_GDS      = $(RIM_BEAM_BACKEND)/orfs/results/ihp-sg13g2/rim_beam/base/6_final.gds

export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(RIM_BEAM_GDS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clk port lies on the south edge. Its tree starts from a buffer at the
# die centre, which the hook places before the tree is built.
export RIM_TOP_CLOCK_ROOT      = clk
export RIM_TOP_CLOCK_ROOT_CELL = sg13g2_buf_16
export PRE_CTS_TCL             = $(LEVEL_DIR)/backend_clock_root.tcl

# aclk is delayed by a chain of clock buffers until it meets clk at the
# crossing registers, before the shared repair
export RIM_TOP_DELAYED_CLOCK    = aclk
export RIM_TOP_DELAY_CLOCK_CELL = sg13g2_buf_2
export RIM_TOP_DELAY_CLOCK_MAX  = 24
export POST_CTS_TCL             = $(LEVEL_DIR)/backend_clock_skew.tcl

# Scan enable left free after the tree, so that shift paths get hold repair
export BACKEND_FREE_PORTS = scan_en

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The top's database holds the partition as its placed view, which carries
# no antenna figures, so every partition input and every gate that a
# partition drives gets a diode beside it
export RIM_TOP_DIODE_CELL     = sg13g2_antennanp
export RIM_TOP_DIODE_BLOCKS   = rim_beam
export LEVEL_PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/backend_block_diodes.tcl

# The few edges left crowded lie where the band meets the spine and at the
# partitions' corners, on Metal4 and Metal5, so those layers keep no tracks
# in reserve
export ROUTING_UPPER_LAYERS     = Metal4 Metal5
export ROUTING_UPPER_ADJUSTMENT = 0.0
# The lower layers keep none either. With 5% kept, ten edges in the band
# where it meets the east partitions each took one track over the reserve
# with free tracks left on every one (probe TH30)
export ROUTING_LAYER_ADJUSTMENT = 0.0

# The last crowded edges take more rip-up passes than the default. Global
# routing keeps its result when it overflows, and the gate of grt-rim_top,
# which allows no overflow, judges it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose -allow_congestion

# Sign-off's slow corner has 12% more wire capacitance than the flow's
# extraction, and a partition output into a long band net read 304.7 fF
# there against its 300 fF limit, so repairs keep 15% of capacitance spare
export CAP_MARGIN = 15

# The SRAMs' early clock taps each get a trunk buffer of their own
export SRAM_CLOCK_TRUNK_CELL = sg13g2_buf_16
