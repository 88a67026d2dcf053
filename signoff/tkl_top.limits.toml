kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "l1a"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_latency_cycles"
max = 40

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_sample_interval_cycles"
max = 13

# Outline fixed at RTL freeze (52% utilization of the core less tiles and SRAMs): 1046.40 x 4074.84 um
[[goal]]
figure = "die_area_um2"
max = 4263913
