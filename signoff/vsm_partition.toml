include = "signoff/vsm_partition.limits.toml"
design = "designs/vsm_partition.json"

[vars]
layout = "build/vsm_partition"

[files]
synth = "build/vsm_partition/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsm_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[timing.port]]
name = ["res_*", "reg_*", "rpt_*", "idle"]
input_ns = [0.0, 2.58]
output_ns = [0.0, 2.58]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.58]
output_ns = [0.0, 2.58]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_core", "rst_core_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, so the netlists are compared in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "pwr_ctrl asserts the partition reset asynchronously and rst_sync releases it on clk_core"
