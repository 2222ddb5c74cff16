#!/usr/bin/env bash
# Four-state reset check of hiz_unit in Icarus, with the RTL files of design.json and the macro models.
# ./tests/xprop/run.sh +reset_ns=0 must fail, because hiz_unit is then never reset and apb_pready stays unknown.
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build}/xprop"
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(python3 -c 'import json; print(" ".join("model/" + name + ".v" for name in json.load(open("design.json"))["macros"]))')
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's cell models draw "sorry" notes for their specify blocks, so the compile log is shown only on failure.
if ! iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" -l "$cells" tests/xprop/xprop_tb.v $models $rtl > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    exit 1
fi

vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
grep -q "^XPROP PASS" "$out/xprop.log"
