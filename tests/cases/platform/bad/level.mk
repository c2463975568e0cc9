# ============================================================================
# level.mk
# Level settings that break the set-up's cell and layer rules
# ============================================================================

export FILL_CELLS              = sg13g2_fill_1 sg13g2_buf_1
export CTS_BUF_LIST            = sg13g2_buf_1 sg13g2_dlygate4sd3_1
export RIM_TOP_CLOCK_ROOT_CELL = sg13g2_dlygate4sd1_1
export HOLD_DELAY_CELLS        = sg13g2_delay*
export PIN_LAYER               = TopMetal2
