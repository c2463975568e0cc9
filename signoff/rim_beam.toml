# ============================================================================
# rim_beam.toml
# Sign-off configuration of the beam partition
# ============================================================================

include = "signoff/rim_beam.limits.toml"
design  = "designs/rim_beam.json"
patience = 3

[files]
synth = "build/backend/rim_beam/orfs/results/ihp-sg13g2/rim_beam/base/1_2_yosys.v"
def   = "build/backend/rim_beam/orfs/results/ihp-sg13g2/rim_beam/base/6_final.def"
gds   = "build/backend/rim_beam/orfs/results/ihp-sg13g2/rim_beam/base/6_final.gds"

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
# Port budgets
# ----------------------------------------------------------------------------

# Functional inputs against clk, from the band budget in sdc/rim_beam_func.sdc
[[timing.port]]
name     = ["bm_*", "seq_*", "cfg_*", "pk_ready", "rst_n", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 1.95]

# Functional outputs against clk
[[timing.port]]
name      = ["pk_valid", "pk_data*", "pk_last", "sts_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 1.95]

# Every port in scan shift, as the top's limits give
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
