# Palembango-RIM beam partition: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 56000                      # ceiling: twice the 28,000-cell estimate of one partition

[limits]
ir_drop_pct = 1.5                  # partition share of the 3% static drop per rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # partition grid on Metal5 and TopMetal1

# core clock, functional mode
[[timing.clock]]
name  = ["clk"]
modes = ["func"]
period_ns      = 6.510             # 153.6 MHz
uncertainty_ns = [0.05, 0.2]       # hold, setup

# scan shift, every clock
[[timing.clock]]
name  = ["*"]
modes = ["shift"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 0.2]

# outline: the partition's die at 62% utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 1859000
