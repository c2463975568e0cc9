# ============================================================================
# backend_settings.mk
# Flow settings shared by every level from the clock tree on
# ============================================================================

# A level's own config_backend.mk includes its config.mk first, then this
# file, and may override any value below after it.

BACKEND_HOOKS = $(FLOW_COMMON)

# Rows cut back at a macro's edge keep the floorplan's halo (um)
export BACKEND_MACRO_HALO ?= $(firstword $(MACRO_PLACE_HALO))

# Rows starting closer than this above a macro are cut back (um), see
# backend_macro_rows.tcl
export BACKEND_MACRO_ROW_CLEARANCE ?= 2.2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers and inverters of the technology set-up's clock list alone. The
# Liberty fanout limit of 8 binds the leaves, and the skew bound keeps the
# builder from spending skew on timing.
export CTS_BUF_LIST       = $(filter sg13g2_buf_% sg13g2_inv_%,$(CLOCK_CELLS))
export CTS_CLUSTER_SIZE  ?= 8
export CTS_MAX_SKEW      ?= 0.15

# A clock gate drives its few registers alone unless their pins ask for a
# sharper edge. The registers behind the gates in the SRAM channels stand
# far apart, so the leaf slew is bounded at the slow corner (ns), about
# 150 ps at the typical one.
export CTS_MAX_SINK_SLEW ?= 0.20

# Clusters wider than this put clock gates on both sides of an SRAM on one
# leaf net, whose wire across the SRAM gave 0.16 ns of slew at the typical
# corner at two gates (um)
export CTS_CLUSTER_DIAMETER ?= 60

# The skew and leaf slew limits pass as the layout tool's own options
# (PNR_CTS_ARGS), which its hook in the tools folder spells
include $(BACKEND_TOOL_MK)
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                            -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                            -buf_list "$(CTS_BUF_LIST)" \
                            $(PNR_CTS_ARGS)

# Setup margins of the repairs after the tree and after global routing
# (ns), each at least the setup that the stage loses to sign-off, as the
# stage-margin record derives them
export CTS_SETUP_MARGIN ?= 0
export GRT_SETUP_MARGIN ?= 0
export SETUP_SLACK_MARGIN = $(GRT_SETUP_MARGIN)

export PRE_CTS_TCL  = $(BACKEND_HOOKS)/backend_pre_cts.tcl
export POST_CTS_TCL = $(BACKEND_HOOKS)/backend_post_cts.tcl

# Port budgets follow the tree, so timing is repaired in the hook after the
# SDC is read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1

# Ports held constant in the constraints whose buffer trees are checked
export BACKEND_TREE_PORTS  ?= scan_en
export BACKEND_TREE_FANOUT ?= 8

# SRAM inputs need the hold margin. Delay cells stay barred everywhere but
# in the hold repairs of the hooks, and the largest of them (0.73 ns slow,
# 0.29 ns fast) stays barred there too. The repair takes the cell of most
# delay for its area, and on layout BG17 it put that one on a D pin shared
# with a path of 0.88 ns setup slack where 0.11 ns of fast-corner hold was
# missing.
export HOLD_SLACK_MARGIN ?= 0.1
export HOLD_DELAY_CELLS  ?= sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# Hold margins of the repair after the tree (ns, or none for no hold
# repair there) and of the routed repair, each a level's own from the back
# end's make file (LEVEL_CTS_HOLD_MARGIN, LEVEL_ECO_HOLD_MARGIN), and by
# default HOLD_SLACK_MARGIN
export CTS_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)
export ECO_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Tracks and global routing
# ----------------------------------------------------------------------------

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, on Metal1 to
# Metal5. The floorplan keeps the platform's own, so the hook before the
# tree lays these in their place.
export BACKEND_TRACKS  = $(BACKEND_HOOKS)/backend_tracks.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(BACKEND_HOOKS)/backend_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_HOOKS)/backend_pre_grt.tcl

# Every layer keeps 5% of its tracks in reserve. Runs up to TR5 and F3 named
# 0.3 here, but the flow reads this hook at the floorplan alone, which the
# back end does not run, so their global routing reserved the tool's own 5%.
export ROUTING_LAYER_ADJUSTMENT ?= 0.05

export POST_GLOBAL_ROUTE_TCL = $(BACKEND_HOOKS)/backend_post_grt.tcl

# Hold repair after global routing with the delay cells (1), run with the
# stage's other repairs in the hook after global routing in place of the
# stock repairs, which find the delay cells barred; or with buffers alone
# in the stock repairs (0). A level's own, from the back end's make file
# (LEVEL_GRT_HOLD_DELAY_CELLS).
export GRT_HOLD_DELAY_CELLS ?= 0
export SKIP_INCREMENTAL_REPAIR = $(GRT_HOLD_DELAY_CELLS)

# Hold repair on the routed database with the delay cells (1) or with
# buffers alone (0), a level's own (LEVEL_ECO_HOLD_DELAY_CELLS)
export ECO_HOLD_DELAY_CELLS ?= 0

# Antenna repair runs after global routing and again after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT ?= 5
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 5

# ----------------------------------------------------------------------------
# Detailed routing, fill and final
# ----------------------------------------------------------------------------

# Decap cells break rule M1.b, so fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export USE_FILL = 1

export POST_FINAL_REPORT_TCL = $(BACKEND_HOOKS)/backend_post_final.tcl

export SKIP_REPORT_METRICS ?= 0
