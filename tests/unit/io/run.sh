#!/bin/sh
# Ingest and release unit test: run.sh [SEED [CODEWORDS [CODES [PLUSARGS...]]]]
# RTL_DIR picks the folder of the ingest and release sources (rtl/ by default), VECTOR_OPTIONS adds options of
# io_vectors.py, and REBUILD=1 rebuilds the simulation. Results go to build/io_unit/.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/io_unit/tb}
seed=${1:-1}
codewords=${2:-24}
codes=${3:-0,1,2}
if [ $# -ge 3 ]; then shift 3; else shift $#; fi
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
if [ ! -x "$build/obj/Vtb_io" ] || [ -n "$REBUILD" ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module tb_io \
        -Mdir "$build/obj" "$root/rtl/ldpc_pkg.sv" "$root/rtl/sram_1p.sv" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$rtl"/ldpc_ingest*.sv "$rtl"/ldpc_release*.sv "$here/tb_io.sv" > "$build/build.log" 2>&1 \
        || { tail -30 "$build/build.log"; exit 1; }
fi
vectors="$build/vectors_$seed"
python3 "$here/io_vectors.py" "$vectors" --seed "$seed" --codewords "$codewords" --codes "$codes" $VECTOR_OPTIONS
"$build/obj/Vtb_io" +folder="$vectors" +verilator+seed+"$seed" "$@"
