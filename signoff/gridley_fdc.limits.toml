kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = ["clk_c0", "clk_c1"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["tx*", "rx*"]
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["out*"]
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["clk_c0", "clk_c1", "clk_cfg", "scan_clk"]
driver = "sg13g2_buf_8"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 16.0

[[goal]]
figure = "bench_restart_cycles"
max = 1100.0

[[goal]]
figure = "die_area_um2"
max = 9901922
