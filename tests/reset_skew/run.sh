#!/usr/bin/env bash
# Port reset synchronizers released one core_clk edge before and after u_core_reset, on the RTL.
# ./tests/reset_skew/run.sh +late_edges=2 must fail: a port released two edges late hides a quad.
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build}/reset_skew"
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models=$(python3 -c 'import json; print(" ".join("model/" + name + ".v" for name in json.load(open("design.json"))["macros"]))')
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The bench holds a synchronizer's first stage through tb/reset_skew.sv, bound into every
# reset_sync, so it is built here with PORT_RESET_SKEW rather than by the sign-off bench.
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DPORT_RESET_SKEW --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
        --top-module hiz_unit_tb -o bench --x-initial unique --x-assign unique -Imodel -Itb -Irtl \
        -v "$cells" $models $rtl $bench tb/reset_skew.sv > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1; then
    tail -20 "$out/build.log" "$out/compile.log" 2>/dev/null
    exit 1
fi

"$out/obj/bench" +test=port_reset_skew "$@" | tee "$out/reset_skew.log"
grep -q "^port_reset_skew: 8 of 8 skewed releases applied and checked" "$out/reset_skew.log"
grep -q "^BENCH PASS" "$out/reset_skew.log"
