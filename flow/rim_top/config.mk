# ============================================================================
# config.mk
# Flow settings of the rim_top level
# ============================================================================

export DESIGN_NAME     = rim_top
export DESIGN_NICKNAME = rim_top
export PLATFORM        = ihp-sg13g2

LEVEL_DIR = $(FLOW_ROOT)/flow/rim_top
SRAM      = RM_IHPSG13_1P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_LEVEL_BUILD)/synth/rim_top.v
export SDC_FILE            = $(FLOW_ROOT)/sdc/rim_top_func.sdc

# The partitions are hard blocks, read as the abstract that views-rim_beam
# writes from the partition's placed database and the timing views that
# views-rim_beam-routed writes from its routed one
RIM_BEAM_VIEWS    = $(dir $(FLOW_LEVEL_BUILD))rim_beam/views
RIM_BEAM_ROUTED   = $(abspath $(FLOW_LEVEL_BUILD)/../../backend/rim_beam/views)
RIM_BEAM_LEF      = $(RIM_BEAM_VIEWS)/rim_beam.lef
RIM_BEAM_SLOW_LIB = $(wildcard $(RIM_BEAM_ROUTED)/rim_beam_slow.lib)
RIM_BEAM_FAST_LIB = $(wildcard $(RIM_BEAM_ROUTED)/rim_beam_fast.lib)
RIM_BEAM_TYP_LIB  = $(wildcard $(RIM_BEAM_ROUTED)/rim_beam_typ.lib)

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef $(RIM_BEAM_LEF)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(RIM_BEAM_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(RIM_BEAM_FAST_LIB)
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(RIM_BEAM_TYP_LIB)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds

export CORNERS = slow fast

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Band and spine carry the nets that crossings.tcl counts. Each SRAM stack
# stands against the die edge with pin channels of 45.36 um, its own logic
# is held in its channels and no cell is placed beside it. The spine was
# sized for the 425 nets that passed the worst SRAM in run TO4, and about
# 280 pass it now (runs TA17, TB5), so it gives up 9.6 um of channel to
# the band. The band carries 650 to 750 nets across the spine's east
# edge, at 4.76 tracks per um on Metal3 and Metal5, as many as the
# placement spills of the merge east of the spine. Global routing left 88
# edges over at 166 um (run TB2), one at 185 um (TB6), none and 48 at
# 196 um (TB5, TB13), one at 208 um (TB19) and none at 211 um (TB15). The
# partitions stand one row and six sites from the die's edge, since the
# top's ports and grid need no ring.
export PRE_FLOORPLAN_TCL     = $(LEVEL_DIR)/outline.tcl
export RIM_TOP_BAND_HEIGHT   = 215
export RIM_TOP_SPINE_WIDTH   = 523.68
export RIM_TOP_PIN_CHANNEL   = 45.36
export RIM_TOP_UTILIZATION   = 60
export RIM_TOP_MARGIN_X      = 2.88
export RIM_TOP_MARGIN_Y      = 3.78
export RIM_TOP_DIE_LIMIT_MM2 = 7.0

# Ports are placed with the floorplan, so the flow's own pin step is a copy
# and no pad views are loaded for it
export FOOTPRINT_TCL         = $(LEVEL_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

export POST_FLOORPLAN_TCL   = $(LEVEL_DIR)/post_floorplan.tcl

export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 8 2
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/regions.tcl

export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL     = $(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan chains are stitched by location once global placement has placed
# the flops, ahead of resizing and legalisation
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# The setup repair runs ahead of legalisation. The cells that it adds
# inside the pass-through and SRAM regions join their groups, those that
# took a driver's group outside its region leave it, and those that it
# puts on the keep-out, an SRAM or its halo go into the nearest pin channel
# within 100 um instead of the nearest free rows, up to 700 um away.
export PLACE_DENSITY          = 0.60
export REGION_RELEASE_OUTSIDE = 1
export REGION_ADOPT_REACH     = 100
export POST_RESIZE_TCL        = $(FLOW_COMMON)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_COMMON)/region_adopt.tcl

# Hold margin of the repair after global routing (ns): its estimate read
# hold up to 0.199 ns better than sign-off at the slow corner, at scan
# inputs, and 0.152 ns at the fast corner, at the partitions' data pins
# (runs TH8, TH9). With the long-net drivers below, 0.22 ns lost 0.271 ns
# at the AXI read registers behind the clock crossing, whose clk tree the
# estimate read 0.38 ns slower than extraction, and 0.25 ns met it (runs
# TH12, TH14).
export HOLD_SLACK_MARGIN      = 0.25

# The partitions' outputs cross the band and the spine to the merge and
# the register file, and the estimate before routing draws those nets
# straight over the SRAM stacks. Driven at 1.1 ns of slew, such a net read
# up to 0.66 ns slower routed than estimated (run SM5), so every repair
# keeps 60% of each slew limit in hand, as the partition does.
export SLEW_MARGIN = 60

# The band's repeaters drive up to 0.25 pF, a third more on the global
# routes than on the placement's estimate, and the repair after global
# routing sized one such inverter down (run TB22). After each stage's
# repairs a cell of drive 1 or 2 on at least 0.025 pF of wire per unit of
# drive, within 2 ns of failing, takes the next drive (long_net_drivers.tcl).
export LONG_NET_DRIVER_CAP       = 0.025
export LONG_NET_DRIVER_SLACK     = 2.0
export LONG_NET_DRIVER_MAX_DRIVE = 2
