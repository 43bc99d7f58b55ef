# Leeway-PLJ slice: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the 16,000-cell estimate of one slice
cells = 32000

[limits]
# 3% per rail, shared equally between slice and top
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 117.6 MHz at the slow corner
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.5
uncertainty_ns = [0.05, 0.25]

# Register ring, 20 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift, one 20 MHz test clock on every clock port
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Outline frozen with the RTL: 402 rows at 52% utilization, die 849.6 x 1,527.12 um
[[goal]]
figure = "die_area_um2"
max    = 1297500
