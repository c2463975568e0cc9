# ============================================================================
# config.mk
# Level settings for the bad floorplan case
# ============================================================================

export FLOOR_UTILIZATION    = 62
export PIN_EDGE             = south
export PIN_GROUPS           = bm_* sts_* clk
export SRAM_HISTORY_PATTERN = *hist*
export SRAM_CHANNEL_HEIGHT  = 30
export SRAM_CHANNEL_DENSITY = 40
