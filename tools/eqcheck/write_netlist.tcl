# ============================================================================
# write_netlist.tcl
# Verilog netlist of a layout database
# ============================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
