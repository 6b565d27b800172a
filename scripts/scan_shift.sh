#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Icarus; settings NETLIST, CHAINS, SEED, FLOW_HOME
set -euo pipefail

fail() {
    echo "SCAN FAIL $*" >&2
    exit 1
}

caller="$(pwd)"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}

netlist="$(absolute "${NETLIST:-$root/build/flow/results/final.v}")"
chains="$(absolute "${CHAINS:-$root/build/flow/results/4_scan_chains.txt}")"
seed="${SEED:-roia_scan}"
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
time_limit="${SCAN_TIME_LIMIT:-600}"
out="$root/build/scan"
models=(tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v)

# inputs
for tool in yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "setup: $tool not found"
done
[ -s "$netlist" ] || fail "setup: netlist $netlist missing or empty"
[ -s "$chains" ] || fail "setup: chain file $chains missing or empty"
[ -d "$lib_dir" ] || fail "setup: Liberty directory $lib_dir missing"
for model in tb/roia_scan_tb.v "${models[@]}"; do
    [ -s "$model" ] || fail "setup: $model missing"
done
[[ "$seed" =~ ^[A-Za-z0-9_.-]{1,64}$ ]] || fail "setup: seed name '$seed' is not a plain word"

# Every scan flop must sit on a listed chain, since the shift test cannot see one that doesn't.
flops="$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$netlist" || true)"
listed="$(awk '/^chain / { total += $4 } END { print total + 0 }' "$chains")"
[ "$flops" -eq "$listed" ] || fail "setup: $flops scan flops in the netlist, $listed in the chain file"

echo "netlist $netlist"
echo "chains  $chains ($listed flops)"
rm -rf "$out/sim"
mkdir -p "$out/sim"

# cell models
SECONDS=0
if ! yosys -q -l "$out/sim/cells.log" -p "tcl scripts/scan_cells.tcl $lib_dir $out/sim/cells.v" > /dev/null 2>&1; then
    tail -n 20 "$out/sim/cells.log"
    fail "setup: cell models not written"
fi
echo "cell models: $(grep -c '^module' "$out/sim/cells.v") modules, $SECONDS s"

# compile
SECONDS=0
if ! iverilog -g2012 -s roia_scan_tb -o "$out/sim/roia_scan.vvp" \
        tb/roia_scan_tb.v "$netlist" "$out/sim/cells.v" "${models[@]}" > "$out/sim/compile.log" 2>&1; then
    tail -n 20 "$out/sim/compile.log"
    fail "setup: compile failed, log $out/sim/compile.log"
fi
echo "compile: $SECONDS s"

# shift
SECONDS=0
status=0
timeout "$time_limit" vvp -n "$out/sim/roia_scan.vvp" "+chains=$chains" "+seed=$seed" \
    > "$out/sim/run.log" 2>&1 || status=$?
cat "$out/sim/run.log"
echo "simulation: $SECONDS s"
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
if grep -q 'SCAN FAIL' "$out/sim/run.log" || ! grep -qx 'SCAN PASS' "$out/sim/run.log"; then
    fail "no pass line"
fi
passed="$(grep -c '^chain [0-7] .*pattern bits matched' "$out/sim/run.log" || true)"
[ "$passed" -eq 8 ] || fail "$passed of 8 chains reported"
