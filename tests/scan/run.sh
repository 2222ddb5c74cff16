#!/usr/bin/env bash
# Scan shift simulation of every chain of a hiz_unit database (or its netlist) in Icarus.
# Output goes to $SCAN_DIR, by default $BUILD_DIR/scan.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ] || [ -z "${BUILD_DIR:-}" ]; then
    echo "usage: BUILD_DIR=<folder with kit.tcl> bash tests/scan/run.sh <database.odb | netlist.v>" >&2
    exit 2
fi
step=setup
trap 'echo "SCAN FAIL ($step)" >&2' ERR
start=$SECONDS

for tool in openroad yosys iverilog vvp tclsh python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "scan: $tool is not installed" >&2
        false
    fi
done
for file in "$1" "$BUILD_DIR/kit.tcl"; do
    if [ ! -f "$file" ]; then
        echo "scan: $file does not exist" >&2
        false
    fi
done
design=$(realpath "$1")
out="${SCAN_DIR:-$BUILD_DIR/scan}"
mkdir -p "$out"

# Netlist
step=netlist
if [[ "$design" == *.v ]]; then
    netlist="$design"
else
    netlist="$out/netlist.v"
    rm -f "$netlist"
    if ! SCAN_DATABASE="$design" SCAN_NETLIST="$netlist" openroad -no_init -exit tests/scan/netlist.tcl > "$out/netlist.log" 2>&1 \
        || [ ! -s "$netlist" ]; then
        cat "$out/netlist.log"
        false
    fi
fi

# Cell models
# read_liberty skips the clock gate, which has no function, and icg.v stands in for it. The
# purge drops the models' spare wires and registers, which shortens the simulation.
step=cells
libraries=$(echo "source {$BUILD_DIR/kit.tcl}; puts \$kit(WC_NLDM_LIB_FILES)" | tclsh)
script=""
for library in $libraries; do
    if [ ! -f "$library" ]; then
        echo "scan: $library does not exist" >&2
        false
    fi
    script+="read_liberty -ignore_miss_func $library; "
done
if [ -z "$script" ]; then
    echo "scan: kit.tcl lists no Liberty files" >&2
    false
fi
yosys -q -l "$out/cells.log" -p "${script}opt_clean -purge; write_verilog -noattr $out/cells.v" > /dev/null
macros=$(python3 -c 'import json; print(" ".join("model/" + name + ".v" for name in json.load(open("design.json"))["macros"]))')

# Chains
step=trace
tclsh tests/scan/trace.tcl "$netlist" "$out/chains.txt" "$out/scan_chains.vh" "$out/cells.v" tests/scan/icg.v $macros

# Simulation
step=compile
if ! iverilog -g2012 -s scan_tb -I "$out" -o "$out/scan.vvp" tests/scan/scan_tb.v tests/scan/icg.v "$out/cells.v" $macros "$netlist" \
    > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    false
fi
step=simulation
timeout 1800 vvp -n "$out/scan.vvp" | tee "$out/scan.log"
echo "scan: $((SECONDS - start)) s, log in $out"
grep -q "^SCAN PASS$" "$out/scan.log"
