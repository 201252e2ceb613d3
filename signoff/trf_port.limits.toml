kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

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

[[goal]]
figure = "die_area_um2"
max = 2030000
