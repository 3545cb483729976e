# Tobago-LDPC check-node slice, the hardened partition, as built by this repository's flow
include = "signoff/cn_slice.limits.toml"
name = "cn_slice-$workload"
design = "designs/cn_slice.json"

# The IR drop is signed off twice: with the functional workload and with the shift workload.
[vars]
workload = "func"
power_mode = "func"
power_run = "test=workload,seed=1"

[files]
synth = "build/synth/cn_slice/synth.v"
def = "build/flow/cn_slice/final.def"
gds = "build/flow/cn_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cn_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cn_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cn_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cn_slice/bist.sdc"]

# Port budgets of the slice, in shares of clk, derived in constraints/cn_slice/ports.sdc
[[timing.port]]
name = "post_in_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 70]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ctl_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 60]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["post_out_*", "stat_*"]
modes = ["func", "capture", "bist"]
output_pct = [0, 70]
load_ff = 20

[[timing.port]]
name = ["bist_*", "scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0, 25.0]
output_ns = [0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The top's macros, which the top's bench around the slice needs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The slice's own bench drives its ports with slot spacings, changing data, lane masks and squashes that the top
# never produces
[[extra_bench]]
top = "cn_slice_tb"
files = ["tb/cn_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=layers +seed=1 +verilator+rand+reset+2",
    "+test=masks +seed=2 +verilator+rand+reset+2",
    "+test=squash +seed=3 +verilator+rand+reset+2",
]

[[allow]]
what = "latch"
names = ["u_qbuf.*"]
reason = "the Q buffer is a latch array of 34 entries of 110 bits (posteriors, read signs and the edge's message limit), tested by the slice's BIST engine"

# The reset is released through the slice's own synchronizer in the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

# In capture the synchronizer is bypassed and the pin resets every register, as scan needs
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizer; the tester holds rst_n still around each capture pulse pair"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
mode = "$power_mode"
workload = "$power_run"
