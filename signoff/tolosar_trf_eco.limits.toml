kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_src"
modes = ["func"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 12.9032
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 25.8064
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "probe*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 12.9]
output_ns = [0.0, 12.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "cross_trigger_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[goal]]
figure = "bench_port_rate_permille"
min = 1000

[[goal]]
figure = "bench_readout_rate_permille"
min = 1000

[[goal]]
figure = "bench_freeze_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 9450000
