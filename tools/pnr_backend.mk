# ============================================================================
# pnr_backend.mk
# laypnr options of the back end's make run
# ============================================================================

# Read by flow/common/backend_settings.mk, which sets the values

# Skew and leaf slew limits of the tree, laypnr's own options of
# clock_tree_synthesis
PNR_CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW)
