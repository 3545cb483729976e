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
report = "build/signoff/cn_slice-$workload/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches added by the scan stitch: where a top-level chain passes from the core clock's tree to the host clock's, and at the end of a chain whose last flop is on the host tree (scan_lockup_end_*)"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register slave answers every transfer in one cycle with OKAY, so hreadyout stays high and hresp low"

[[allow]]
what = "unread_input"
names = ["desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "htrans[0]", "hburst", "hprot", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "descriptor bits 63:48 are reserved; the register slave needs only htrans[1] to tell a transfer from idle, ignores burst and protection as AHB-Lite allows, and no register field is wider than 10 bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_active", "u_bist.done", "u_clock.u_capture_core.shift_grant", "u_clock.u_capture_hclk.shift_grant", "u_clock.u_stagger.idle_core", "u_clock.u_stagger.idle_hclk", "u_regs.u_core.loop_acknowledge", "u_regs.u_host.loop_request", "u_tap.start_acknowledge", "u_tap.start_request"]
reason = "single-bit levels and toggles between the core, host and test clocks, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_status", "u_regs.u_core.snapshot_failures", "u_regs.u_core.snapshot_error", "u_regs.u_core.snapshot_codewords", "u_regs.u_core.snapshot_bist_fail"]
to = ["u_regs.u_host.status_copy", "u_regs.u_host.failures_copy", "u_regs.u_host.error_copy", "u_regs.u_host.codewords_copy", "u_regs.u_host.bist_fail_copy"]
reason = "the snapshot has no reset and is written only by a core load, on the edge that raises that load's acknowledge line; the host copies it only after seeing that line high on two hclk edges in a row, so it is held while copied, and a core reset, which clears the lines, leaves it alone until the first load after the reset rewrites it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.transfer_error_clear", "u_regs.u_host.transfer_max_iterations", "u_regs.u_host.transfer_enable", "u_regs.u_host.transfer_beta", "u_regs.u_host.transfer_bist_start"]
to = ["u_regs.u_core.error_flags", "u_regs.u_core.snapshot_error", "u_regs.u_core.cfg_max_iterations", "u_regs.u_core.cfg_enable", "u_regs.u_core.cfg_beta", "u_regs.u_core.bist_start"]
reason = "the host's transfer registers are held from the request until the core has taken them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tap.core_result"]
to = ["u_tap.result"]
reason = "the TAP's core copy of the BIST result has no reset and is written only on the cycle after done rises; the TAP takes it only after the synchronized done has been high on two tck edges in a row, so the write met no core reset, and the next write is a whole BIST run away"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data is read only while scan_en is high; in functional use the scan inputs are held by the tester or tied"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock.u_reset_core.stage1", "u_clock.u_reset_core.stage2"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock.u_reset_hclk.stage1", "u_clock.u_reset_hclk.stage2"]
modes = ["func", "bist"]
reason = "host reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_clock.u_reset_tck.stage1", "u_clock.u_reset_tck.stage2"]
modes = ["func", "bist"]
reason = "TAP reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn", "trst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers; the tester holds the resets still around each capture pulse pair"

[power]
mode = "$power_mode"
workload = "$power_run"
