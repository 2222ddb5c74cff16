#!/usr/bin/env bash
# The testbench's runs on hiz_unit with LANES = 8, built by Verilator as the sign-off bench is.
# ./tests/lanes8/run.sh +test=schedule runs one test in place of the runs of design.json.
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build}/lanes8"
rm -rf "$out/rtl" "$out/logs"
mkdir -p "$out/rtl" "$out/logs"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
models=$(python3 -c 'import json; print(" ".join("model/" + name + ".v" for name in json.load(open("design.json"))["macros"]))')
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The bench may not override parameters, so a copy of the RTL takes LANES = 8 as its default.
cp $rtl "$out/rtl/"
sed -i 's/^    parameter LANES = 16$/    parameter LANES = 8/' "$out/rtl/hiz_unit.v"
grep -q '^    parameter LANES = 8$' "$out/rtl/hiz_unit.v" || { echo "lanes8: no LANES default to set in hiz_unit.v"; exit 1; }
copies=""
for file in $rtl; do
    copies="$copies $out/rtl/$(basename "$file")"
done

# The bench's main process is one coroutine of about 100,000 lines of C++, which takes
# minutes to compile with optimization, so the fast code is built without it.
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DHIZ_LANES=8 --Mdir "$out/obj" \
        --prefix Vbench --top-module hiz_unit_tb -o bench --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Imodel -Itb -I"$out/rtl" \
        -v "$cells" $models $copies $bench > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    exit 1
fi

runs=()
if [ $# -gt 0 ]; then
    runs+=("$*")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
for args in "${runs[@]}"; do
    log="$out/logs/$(echo "$args" | tr -d '+' | tr ' =' ',-').log"
    start=$(date +%s%N)
    "$out/obj/bench" $args +period_ns=1 > "$log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    seconds=$(printf '%d.%d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
    if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
        echo "lanes8 $args: FAIL ($seconds s)"
        grep "BENCH FAIL" "$log" | head -1 || echo "  no BENCH PASS"
        status=1
    else
        echo "lanes8 $args: PASS ($seconds s)"
    fi
done
exit $status
