# Palembango-RIM top level: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 44000                      # ceiling: twice the 22,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                  # top-level share of the 3% static drop per rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # top grid on Metal5, TopMetal1 and TopMetal2

# core clock, functional mode
[[timing.clock]]
name  = ["clk"]
modes = ["func"]
period_ns      = 6.510             # 153.6 MHz
uncertainty_ns = [0.05, 0.2]       # hold, setup

# AXI4-Lite clock, core clock divided by two, functional mode
[[timing.clock]]
name  = ["aclk"]
modes = ["func"]
period_ns      = 13.020            # 76.8 MHz
uncertainty_ns = [0.05, 0.2]

# scan shift, every clock
[[timing.clock]]
name  = ["*"]
modes = ["shift"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 0.2]

# sample input bus, west edge
[[timing.port]]
name  = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# sample output bus, east edge
[[timing.port]]
name  = ["smp_out_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

# frame strobe
[[timing.port]]
name  = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 3.0]

# AXI4-Lite and interrupt, against aclk
[[timing.port]]
name  = ["s_axi_*", "irq"]
modes = ["func"]
input_ns  = [0.0, 5.9]
output_ns = [0.0, 5.9]

# every port in scan shift
[[timing.port]]
name  = ["*"]
modes = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# sustained search throughput: lags per reference per 1,000 core cycles
[[goal]]
figure = "bench_lags_per_kcycle"
min    = 100

# pass-through latency, west pins to east pins, in core cycles
[[goal]]
figure = "bench_passthrough_cycles"
max    = 5

# outline: the die with every partition at 62% utilization, frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 9327000
