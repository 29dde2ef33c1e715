kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[power]
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "monoff"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_adc"
modes = ["func", "monoff"]
period_ns = 61.09
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "monoff"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "smp_*"
modes = ["func", "monoff"]
input_ns = [0.0, 27.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["trk_*", "epoch_*"]
modes = ["func", "monoff"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func", "monoff"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func", "monoff"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "map_pass_cycles"
value = "bench_map_cycles * bench_taps / 1536"
max = 1030

[[goal]]
figure = "die_area_um2"
max = 6179200
