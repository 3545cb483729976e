# Tobago-LDPC top level, as built by this repository's flow
include = "signoff/ldpc_dec.limits.toml"
name = "ldpc_dec-$workload"
design = "design.json"
patience = 3

# The IR drop is signed off twice: with the functional workload and with the shift workload.
[vars]
workload = "func"
power_mode = "func"
power_run = "test=workload,seed=1"

[files]
synth = "build/synth/ldpc_dec/synth.v"
def = "build/flow/ldpc_dec/final.def"
gds = "build/flow/ldpc_dec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_dec/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_dec/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "cn_slice"
lef = "build/flow/cn_slice/cn_slice.lef"
gds = "build/flow/cn_slice/final.gds"
lib = { slow = "build/flow/cn_slice/cn_slice_slow.lib", typical = "build/flow/cn_slice/cn_slice_typ.lib", fast = "build/flow/cn_slice/cn_slice_fast.lib" }
report = "build/signoff/cn_slice-func/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
mode = "$power_mode"
workload = "$power_run"
