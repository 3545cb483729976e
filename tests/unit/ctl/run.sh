#!/bin/sh
# Builds and runs the control unit tests, all of them or those named (regs, tap, clock, bist, top)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/ctl_unit"
mkdir -p "$build"
cd "$root"

# Simulation models of the kit cells; the clock gate, which Liberty leaves without a function, has its own model
if [ ! -f "$build/cells.v" ]; then
    TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v"
fi
cells="-v $build/cells.v -v tests/unit/ctl/sg13g2_slgcp_1.v"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

common="rtl/ldpc_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv"
files_regs="$common rtl/ldpc_regs_host.sv rtl/ldpc_regs_core.sv rtl/ldpc_regs.sv"
files_tap="$common rtl/ldpc_tap.sv"
files_clock="$common rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_buffer.sv rtl/ldpc_stagger.sv rtl/ldpc_capture_control.sv rtl/ldpc_clock_test.sv"
files_top="rtl/ldpc_pkg.sv rtl/ldpc_sched_pkg.sv $(ls rtl/*.sv | grep -v -E 'ldpc_pkg|ldpc_sched_pkg') -DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $EXTRA_RTL"
files_bist="$common rtl/ldpc_bist.sv rtl/sram_1p.sv -DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"

# Each test runs for several clock phases and seeds
runs_regs="+phase_ps=1300+seed=1 +phase_ps=3700+core_half_ps=3990+seed=2 +phase_ps=6100+core_half_ps=4013+seed=3 +phase_ps=200+core_half_ps=4100+seed=4"
runs_tap="+seed=1 +seed=2+core_half_ps=3950 +seed=3+core_half_ps=4070"
runs_clock="+seed=1 +seed=2 +seed=3 +seed=4"
runs_bist="+seed=1 +seed=2"
runs_top="+seed=1"

tests=${*:-"regs tap clock bist top"}
status=0
for test in $tests; do
    eval files=\$files_$test
    eval runs=\$runs_$test
    out="$build/tb_$test"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
        -j 4 --Mdir "$out" --top-module tb_$test $files $cells tests/unit/ctl/tb_$test.sv > "$out.build.log" 2>&1 || {
        echo "tb_$test: build failed, see $out.build.log"; status=1; continue; }
    for run in $runs; do
        args=$(echo "$run" | sed 's/+/ +/g')
        if "$out/Vtb_$test" +verilator+rand+reset+2 $args > "$out.run.log" 2>&1 && grep -q "PASSED" "$out.run.log"; then
            echo "tb_$test $args: $(grep -E "PASSED|worst|first|takes|last capture" "$out.run.log" | tr '\n' ' ')"
        else
            echo "tb_$test $args: FAILED"; tail -20 "$out.run.log"; status=1
        fi
    done
done
exit $status
