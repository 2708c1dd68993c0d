# Top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.68

[[timing.clock]]
name = ["cam_n_clk", "cam_e_clk", "cam_s_clk", "cam_w_clk"]
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["hgt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["fus_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["cam_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_fused_mpixel_per_s"
min = 102.4

[[goal]]
figure = "bench_latency_max_cycles"
max = 336

# Outline at RTL freeze 2.0: 4423.68 x 2215.08 um, 2:1 on the row grid
[[goal]]
figure = "die_area_um2"
max = 9798900
