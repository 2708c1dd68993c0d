# Camera partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.68

[[timing.clock]]
name = ["cam_clk"]
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze 2.0 (1074.72 x 1908.90 um), which gives the routed partition 53% utilization within a point
[[goal]]
figure = "die_area_um2"
max = 2051600
