include = "signoff/jamuna_vsm.limits.toml"
design = "design.json"
# the top's DRC with the extra rules runs for hours on this die
patience = 3

[vars]
layout = "build/jamuna_vsm"

[files]
synth = "build/jamuna_vsm/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
# each partition's sweep power from its own run; without it the partitions draw nothing here, because
# their Liberty states no power and the run is found only when its report matches the same GDS
macro_mw.vsm_partition = 41.854

[[mode]]
name = "func"
sdc = ["constraints/jamuna_vsm.func.sdc"]

[[mode]]
name = "monoff"
sdc = ["constraints/jamuna_vsm.monoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jamuna_vsm.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "vsm_partition"
lef = "build/vsm_partition/abstract/vsm_partition.lef"
gds = "build/vsm_partition/final.gds"
lib = { slow = "build/vsm_partition/abstract/vsm_partition_slow.lib", typical = "build/vsm_partition/abstract/vsm_partition_typ.lib", fast = "build/vsm_partition/abstract/vsm_partition_fast.lib" }

[[timing.port]]
name = ["clk_core", "clk_adc", "clk_ring", "rst_core_n", "rst_adc_n", "rst_ring_n", "pwr_good", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pwr_down_req"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "monoff"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 27.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["trk_*", "epoch_*", "rpt_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, so the netlists are compared in functional mode"

[[allow]]
what = "unread_input"
names = ["trk_data[0]"]
reason = "bit 0 of a tracking update is reserved and written 0, so nothing reads it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["func", "monoff"]
reason = "each reset port is asserted asynchronously only in its own domain and released there through rst_sync; the other end of the sample FIFO and of the ring handshake learns of it from the reset end's up flag through a synchronizer, so no reset clears a register between the edges of another domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the supply monitor's pin, asynchronous to every clock, enters pwr_ctrl through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_cdc/write_gray*", "u_smp_cdc/read_gray*"]
reason = "sample FIFO pointers in Gray code, one bit changing per word, each bit through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_cdc/write_up", "u_smp_cdc/read_up"]
reason = "each end of the sample FIFO tells the other that it is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_cdc/strobe_toggle", "u_smp_cdc/overflow_toggle"]
reason = "epoch strobe and FIFO overflow cross as toggles, one change per event"

[[crossing]]
scheme = "qualified"
from = ["u_smp_cdc/memory*"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and is not written again before the synchronized read pointer frees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge/request_toggle", "u_ring_bridge/answer_toggle"]
reason = "ring handshake: request and answer cross as toggles, one outstanding at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge/ring_up", "u_ring_bridge/core_up"]
reason = "each end of the ring handshake tells the other that it is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge/request_we", "u_ring_bridge/request_addr*", "u_ring_bridge/request_wdata*", "u_ring_bridge/core_answer_data*", "u_ring_bridge/core_answer_error"]
reason = "access and answer fields are held from before their toggle is sent until the other end has taken them"

# release 1.3: at most 85% of release 1.2's block power (258.451 mW, layout runs 53 and 55), each partition at its
# own run's figure
[[goal]]
figure = "power_mw"
max = 219.68
