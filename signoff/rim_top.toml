# ============================================================================
# rim_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/rim_top.limits.toml"
design  = "designs/rim_top.json"
patience = 4

# aclk is clk divided by two outside the block with edges aligned at the
# pins, so every path between them is a synchronous single-cycle path
related_clocks = [["clk", "aclk"]]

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
# Clocks, resets and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
modes  = ["func"]
reason = "AXI reset pin, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, released through the core and per-partition synchronizers; the core reset state reaches aclk through a two-flop synchronizer for the SLVERR rule"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "scan_mode bypasses every reset synchronizer, so the pins reach the registers directly in shift"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[3]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, so the byte offset is not decoded, and no register field holds the top byte lane, whose data bits and strobe go unread"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_beam*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, which moves each partition's scan inputs from their tie cell to the end of a top segment"
