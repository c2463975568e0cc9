# ============================================================================
# config.mk
# Flow settings of the rim_beam partition
# ============================================================================

export DESIGN_NAME     = rim_beam
export DESIGN_NICKNAME = rim_beam
export PLATFORM        = ihp-sg13g2

LEVEL_DIR = $(FLOW_ROOT)/flow/rim_beam
SRAM      = RM_IHPSG13_1P_256x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_LEVEL_BUILD)/synth/rim_beam.v
export SDC_FILE            = $(FLOW_ROOT)/sdc/rim_beam_func.sdc
export LEVEL_SDC           = $(FLOW_ROOT)/sdc/rim_beam_func.sdc

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds

export CORNERS = slow fast

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization of the synthesized cells at the floorplan (%) and aspect
# (height over width), which give a die of 1624.32 um x 1122.66 um. With
# the band and the spine held, the top's die shrinks as the partitions
# widen at the same area, so this die is wider and lower than the 1.40 to 1
# of layout BG15 and leaves the top inside its goal. The tree, the repairs
# and the hold cells add about 5 points: the final layout stood at 61.88%
# (probe BH34).
export FLOOR_UTILIZATION = 56.89
export FLOOR_ASPECT      = 0.6885
export CORE_MARGIN       = 3.78

# The die is sized as above, and the rows then run to one site from its
# east and west edges, which carry no pins. The rails stop short of the
# edge, so that the abstract's supply pins stay on TopMetal1 alone.
export CORE_MARGIN_X     = 0.48

# The SRAM column is 784.48 um wide and four SRAMs and their channels high
export FLOOR_MIN_WIDTH   = 900
export FLOOR_MIN_HEIGHT  = 700
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/size_die.tcl

export POST_FLOORPLAN_TCL   = $(LEVEL_DIR)/post_floorplan.tcl
export PIN_EDGE             = south
export PIN_LAYER            = Metal2
export PIN_CORNER_CLEARANCE = 10
export PIN_GROUPS           = bm_* seq_* cfg_* pk_* sts_* scan_* rst_n clk

export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macro_place.tcl
export SRAM_HISTORY_PATTERN = *hist*
export SRAM_CHANNEL_HEIGHT  = 60
export SRAM_WEST_GAP        = 34.56
export SRAM_INPUT_ROWS      = 3
export SRAM_CONE_DEPTH      = 24
export SRAM_JOIN_ROUNDS     = 8

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_PDN_TCL = $(LEVEL_DIR)/pre_pdn.tcl
export MACRO_PLACE_HALO = 2 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan chains are stitched by location once global placement has placed
# the flops, ahead of resizing and legalisation
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Ties are shared by SRAM pins within 40 um, and scan_en gets the planned
# tree of the reset with inverter pairs below a buffer level
export TIE_SHARE_SPAN        = 40
export SCAN_TREE_CELLS       = sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_4

# The partition's outline follows its cell area, so the repairs give the
# slack beyond each stage's margin back as area
export AREA_RECOVERY         = 1

# The recovery after placement keeps every path 1.3 ns from failing, above
# the stage-margin check's window of 1 ns and the loss of global routing,
# so that it spends no slack that placement has already judged. A drive-1
# cell on 0.025 pF of wire or more within 1.5 ns of failing takes its
# drive-2 twin after each stage's recovery, or a buffer where it has none:
# an XNOR on 425 um lost 0.54 ns from global routing to sign-off, its wire
# 0.059 pF estimated and 0.102 pF extracted (probe BH22).
export RECOVERY_SETUP_FLOOR   = 1.3
export LONG_NET_DRIVER_CAP    = 0.025
export LONG_NET_DRIVER_SLACK  = 1.5
export LONG_NET_DRIVER_BUFFER = sg13g2_buf_2

export PLACE_DENSITY        = 0.68
export POST_RESIZE_TCL      = $(FLOW_COMMON)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/region_adopt.tcl

# The cells' own slew limit is 2.5 ns, and a gate at that slew across a
# channel cost up to 2 ns of setup, so every repair keeps 60% of each
# limit in hand (1.0 ns at the cells, 0.24 ns at the SRAM inputs).
export SLEW_MARGIN = 60

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------

# The cells' fanout limit of eight binds the tree's leaves too
export CTS_CLUSTER_SIZE       = 8
export PRE_CTS_TCL            = $(FLOW_COMMON)/region_release.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/hold_repair.tcl

# Global routing's estimate lost up to 0.111 and 0.144 ns of hold at the
# slow corner (probes BH21, BH25), and 0.155 ns once (BH31), while a margin
# of 0.20 ns took 45,000 um2 more (BH32). The stage-margin check judges each
# layout against this margin.
export HOLD_SLACK_MARGIN      = 0.15
