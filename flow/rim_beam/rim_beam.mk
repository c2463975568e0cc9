# ============================================================================
# rim_beam.mk
# Sources and settings of the rim_beam level
# ============================================================================

FLOW_LEVELS += rim_beam

rim_beam_RTL        = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/beam/*.sv))
rim_beam_SDC        = sdc/rim_beam_func.sdc
rim_beam_SDC_MODES  = func shift
rim_beam_MACROS     = RM_IHPSG13_1P_256x64_c2_bm_bist
rim_beam_BLACKBOXES =
rim_beam_PARAMETERS =
rim_beam_CLOCK_PORTS = clk

# Placement: ideal latency at the clock gates (ns), the median delay from a
# gate's clock pin to its registers on run F4 at the slow corner, and the
# setup margin of the placement repair and its gate (ns)
rim_beam_CLOCK_GATE_LATENCY ?= -0.16
rim_beam_PLACE_SETUP_MARGIN ?= 0.55

# Setup margins of the repairs after the tree and after global routing
# (ns), each at least the worst setup that the stage loses to sign-off at
# an endpoint, as the stage-margin record derives them. Each is the
# stage's gate too. Placement loses the tree's skew between gated branches
# (0.22 ns in run BH11) besides the estimate's error.
rim_beam_CTS_SETUP_MARGIN ?= 0.35
rim_beam_GRT_SETUP_MARGIN ?= 0.30

# Hold is repaired after global routing with the delay cells, at
# HOLD_SLACK_MARGIN (config.mk), and again on the routed database, but not
# after the tree, whose placement estimate read the reset tree's long wires
# up to 0.594 ns slower than extraction at the fast corner (run SM12).
rim_beam_CTS_HOLD_MARGIN      ?= none
rim_beam_GRT_HOLD_DELAY_CELLS ?= 1

# The routed repair uses the delay cells too: with buffers alone, the 274
# endpoints that extraction put below the hold margin took 935 buffers,
# and with the delay cells 502 cells, for 2,636 um2 less (probe BH20)
rim_beam_ECO_HOLD_DELAY_CELLS ?= 1
rim_beam_ECO_HOLD_MARGIN      ?= 0.10

# Clock tree: each SRAM is clocked from this net level below the port (0
# leaves it on the tree's leaves)
rim_beam_SRAM_CLOCK_LEVEL ?= 1


rim_beam_CHECK_ARGS = --utilization-tolerance 4 --macro-count 4 --macro-corner north-west \
                      --pin-edge south --pin-last clk
rim_beam_VIEW_ARGS  = --edge south --supply-layer TopMetal1 --last-pin clk

# ----------------------------------------------------------------------------
# Outline for the top
# ----------------------------------------------------------------------------

# The top's floorplan sources build/flow/rim_beam/rim_beam_outline.tcl, or
# includes the .mk beside it, for the partition's die and core.
.PHONY: outline-rim_beam

outline-rim_beam: floorplan-rim_beam
	$(PYTHON) $(FLOW_COMMON)/write_outline.py --level rim_beam \
	    --def $(rim_beam_RESULTS)/2_floorplan.def --out $(rim_beam_BUILD)

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The top's TopMetal2 straps cross the partition, so its fill stops at
# TopMetal1
rim_beam_FILL_CONFIG = $(BACKEND_BUILD)/rim_beam/fill.json
rim_beam_FINAL_INPUTS   = $(rim_beam_FILL_CONFIG)
rim_beam_FINAL_SETTINGS = FILL_CONFIG=$(rim_beam_FILL_CONFIG)

.PHONY: fill-config-rim_beam

fill-config-rim_beam: platform
	$(PYTHON) $(FLOW_COMMON)/fill_layers.py --config $(FLOW_PLATFORM)/fill.json --drop TopMetal2 \
	    --out $(rim_beam_FILL_CONFIG)

final-rim_beam: fill-config-rim_beam
