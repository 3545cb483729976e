#!/bin/sh
# Builds and runs the unit tests of the posterior banks and the scheduler; usage: tests/unit/core/run.sh [test ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/core_unit"
mkdir -p "$build"
cd "$root"

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
macros="-DFUNCTIONAL $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
units="rtl/ldpc_pkg.sv rtl/sram_1p.sv rtl/ldpc_rotator.sv rtl/ldpc_banks.sv rtl/ldpc_write_queue.sv rtl/ldpc_sched.sv"
bench="tests/unit/core/slice_model.sv tests/unit/core/tb_core.sv"

# Vectors from the reference model; the hazard set brings its own reordered table
for set in mixed hazard; do
    if [ ! -f "$build/vectors_$set/list.txt" ]; then
        flag=""
        [ "$set" = hazard ] && flag="--hazard"
        python3 tests/unit/core/make_vectors.py $flag "$build/vectors_$set" > "$build/vectors_$set.log"
    fi
done
table_mixed="rtl/ldpc_sched_pkg.sv rtl/ldpc_sched_rom.sv"
table_hazard="$build/vectors_hazard/ldpc_sched_pkg.sv $build/vectors_hazard/ldpc_sched_rom.sv"

# Test: vector set and plusargs
runs_mixed="mixed +bist"
runs_hold="mixed +hold=3000:+pause=2500"
runs_hazard="hazard +stalls=1:+verilator+error+limit+10000"

tests=${*:-"mixed hold hazard"}
built=""
status=0
for test in $tests; do
    eval set -- \$runs_$test
    vectors=$1
    args=$(echo "$2" | tr ':' ' ')
    eval table=\$table_$vectors
    out="$build/tb_$vectors"
    case " $built " in
        *" $vectors "*) ;;
        *)
            verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out" \
                --top-module tb_core $macros $table $units $bench > "$out.build.log" 2>&1 || {
                echo "tb_core $test: build failed, see $out.build.log"; status=1; continue; }
            built="$built $vectors"
            ;;
    esac

    # The hazard set must fire the stall assertion, so only its own checks decide
    log="$build/tb_core_$test.log"
    code=0
    "$out/Vtb_core" +verilator+rand+reset+2 +vectors="$build/vectors_$vectors" $args > "$log" 2>&1 || code=$?
    stalls=$(grep -c "held behind its pending write" "$log" || true)
    if [ "$test" = hazard ]; then
        [ "$stalls" -gt 0 ] && code=0
    fi
    if [ "$code" -eq 0 ] && grep -q "^PASS" "$log"; then
        echo "tb_core $test: $(grep -E "codewords,|handover held" "$log" | tr '\n' ' ')stall assertions $stalls"
    else
        echo "tb_core $test: FAILED"
        grep -E "Error|ERROR|FAIL" "$log" | head -20
        status=1
    fi
done
exit $status
