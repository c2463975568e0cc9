# ============================================================================
# plan_view.tcl
# Planning LEF of rim_beam from its floorplan
# ============================================================================

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
