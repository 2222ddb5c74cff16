#!/usr/bin/env bash
# Scan capture simulation of a hiz_unit database (or its netlist) against the RTL, in Icarus.
# It takes the netlist, cell models and chains from tests/scan/run.sh in $SCAN_DIR, and runs
# that first when they are missing or older than the input.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ] || [ -z "${BUILD_DIR:-}" ]; then
    echo "usage: BUILD_DIR=<folder with kit.tcl> bash tests/scan/capture.sh <database.odb | netlist.v> [+seed=N]" >&2
    exit 2
fi
step=setup
trap 'echo "CAPTURE FAIL ($step)" >&2' ERR
start=$SECONDS
if [ ! -f "$1" ]; then
    echo "capture: $1 does not exist" >&2
    false
fi
design=$(realpath "$1")
shift
scan="${SCAN_DIR:-$BUILD_DIR/scan}"
out="$scan/capture"
mkdir -p "$out"

# Chains
step=chains
if [[ "$design" == *.v ]]; then
    netlist="$design"
else
    netlist="$scan/netlist.v"
fi
if [ ! -f "$scan/chains.txt" ] || [ "$design" -nt "$scan/chains.txt" ] \
    || ! head -1 "$scan/scan_chains.vh" 2> /dev/null | grep -qF "from $netlist"; then
    SCAN_DIR="$scan" bash tests/scan/run.sh "$design" > "$out/flush.log" 2>&1 || {
        tail -20 "$out/flush.log"
        false
    }
fi

# The netlist's module is renamed, so that it sits beside the RTL's hiz_unit.
step=netlist
sed 's/^module hiz_unit /module hiz_unit_gates /' "$netlist" > "$out/gates.v"
grep -q '^module hiz_unit_gates ' "$out/gates.v"
tclsh tests/scan/capture.tcl "$scan/chains.txt" "$out/gates.v" "$out" | tee "$out/setup.log"

step=compile
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(python3 -c 'import json; print(" ".join("model/" + name + ".v" for name in json.load(open("design.json"))["macros"]))')
if ! iverilog -g2012 -s capture_tb -I "$out" -o "$out/capture.vvp" tests/scan/capture_tb.v tests/scan/icg.v \
    "$scan/cells.v" $macros "$out/gates.v" $rtl > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    false
fi

step=simulation
timeout 1800 vvp -n "$out/capture.vvp" "$@" | tee "$out/capture.log"

# Names of the flops that differ
awk 'NR == FNR { if ($1 == "chain") { chain = $2; sub(":", "", chain) } else if (NF == 3) name[chain, $1] = $3; next }
     $1 == "MISMATCH" { print "    " $2 " chain " $4 " flop " ($6 + 0) " " name[$4, $6 + 0] }' \
    "$scan/chains.txt" "$out/capture.log" | head -20
echo "capture: $((SECONDS - start)) s, log in $out"
grep -q "^CAPTURE PASS$" "$out/capture.log"
