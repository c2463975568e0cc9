# ============================================================================
# rim_beam.toml
# Sign-off configuration of the beam partition
# ============================================================================

include = "signoff/rim_beam.limits.toml"
design  = "designs/rim_beam.json"
patience = 3

[files]
synth = "build/flow/rim_beam/synth/rim_beam.v"
def   = "build/flow/rim_beam/orfs/results/ihp-sg13g2/rim_beam/base/6_final.def"
gds   = "build/flow/rim_beam/orfs/results/ihp-sg13g2/rim_beam/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/rim_beam_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/rim_beam_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
