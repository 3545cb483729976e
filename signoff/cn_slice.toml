# Tobago-LDPC check-node slice, the hardened partition, as built by this repository's flow
include = "signoff/cn_slice.limits.toml"
name = "cn_slice-$workload"
design = "designs/cn_slice.json"

# The IR drop is signed off twice: with the functional workload and with the shift workload.
[vars]
workload = "func"
power_mode = "func"
power_run = "test=workload"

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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[allow]]
what = "latch"
names = ["u_qbuf.*"]
reason = "the Q buffer is a latch array of 34 entries of 110 bits (posteriors, read signs and the edge's message limit), tested by the slice's BIST engine"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
mode = "$power_mode"
workload = "$power_run"
