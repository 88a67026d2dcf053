kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# Outline fixed at RTL freeze (58% utilization): 783.36 x 990.36 um
[[goal]]
figure = "die_area_um2"
max = 775809
