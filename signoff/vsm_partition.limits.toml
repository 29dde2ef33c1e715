kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 0.6

[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[goal]]
figure = "die_area_um2"
max = 1310400
