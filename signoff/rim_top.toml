# ============================================================================
# rim_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/rim_top.limits.toml"
design  = "designs/rim_top.json"
patience = 4

[files]
synth = "build/backend/rim_top/orfs/results/ihp-sg13g2/rim_top/base/1_2_yosys.v"
def   = "build/backend/rim_top/orfs/results/ihp-sg13g2/rim_top/base/6_final.def"
gds   = "build/backend/rim_top/orfs/results/ihp-sg13g2/rim_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rim_beam"
lef  = "build/backend/rim_beam/views/rim_beam.lef"
gds  = "build/backend/rim_beam/orfs/results/ihp-sg13g2/rim_beam/base/6_final.gds"
lib  = { slow = "build/backend/rim_beam/views/rim_beam_slow.lib", typical = "build/backend/rim_beam/views/rim_beam_typ.lib", fast = "build/backend/rim_beam/views/rim_beam_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/rim_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/rim_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan ports carry no function in func mode, where scan_en holds every
# flop on its functional input; they keep half a core period there so that
# no port goes untimed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.255]
output_ns = [0.0, 3.255]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
