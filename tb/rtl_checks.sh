#!/usr/bin/env bash
# Every run of roia_tb on the RTL with the bound checks of tb/roia_rtl_checks.sv; usage: tb/rtl_checks.sh [build folder], settings THREADS
set -euo pipefail

fail() {
    echo "RTL CHECKS FAIL $*"
    exit 1
}

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
out="${1:-build/tb/rtl_checks}"
threads="${THREADS:-4}"
checks=tb/roia_rtl_checks.sv
models=(tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v)

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "setup: $tool not found"
done
for file in design.json "$checks" "${models[@]}"; do
    [ -s "$file" ] || fail "setup: $file missing"
done
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "setup: THREADS '$threads' is not a count"

# RTL, bench and runs as design.json gives them, with the first clock's period added last
read_design() {
    python3 -c '
import json, shlex, sys
design = json.load(open("design.json"))
bench = design["bench"]
key = sys.argv[1]
if key == "rtl":
    print("\n".join(design["files"]))
elif key == "bench":
    print("\n".join(bench["files"]))
elif key == "top":
    print(bench["top"])
elif key == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "runs":
    print("\n".join(bench["plusargs"]))
' "$1"
}

mapfile -t rtl < <(read_design rtl) || fail "setup: design.json has no file list"
mapfile -t bench < <(read_design bench) || fail "setup: design.json has no bench files"
mapfile -t runs < <(read_design runs) || fail "setup: design.json has no bench runs"
top="$(read_design top)" || fail "setup: design.json has no bench top"
timescale="$(read_design timescale)" || fail "setup: design.json has no bench timescale"
period="$(read_design period)" || fail "setup: design.json has no clock period"
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 0 ] || fail "setup: no RTL, bench or run in design.json"

rm -rf "$out"
mkdir -p "$out"

# build
SECONDS=0
status=0
timeout 1800 verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j "$threads" --top-module "$top" --Mdir "$out/obj" -o roia_rtl_checks \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" "$checks" > "$out/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    tail -n 20 "$out/build.log"
    [ "$status" -ne 124 ] || fail "setup: Verilator build timed out"
    fail "setup: Verilator build failed, log $out/build.log"
fi
echo "build: $SECONDS s"

# runs
bins_total=0
idle_total=0
for plusargs in "${runs[@]}"; do
    name="$(echo "$plusargs" | tr -d '+' | tr ' ' ',')"
    log="$out/run.$name.log"
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/roia_rtl_checks" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
    if grep -q '%Error' "$log"; then
        grep -m 5 '%Error' "$log"
        fail "$name: error, log $log"
    fi
    [ "$status" -ne 124 ] || fail "$name: timed out, log $log"
    [ "$status" -eq 0 ] || fail "$name: ended with status $status, log $log"
    if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v -e '^- ' -e '^RTL CHECK ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        grep -m 5 'BENCH ERROR' "$log" || true
        fail "$name: no bench pass, log $log"
    fi
    bins="$(sed -n 's/^RTL CHECK latency: \([0-9]*\) bins .*/\1/p' "$log")"
    idle="$(sed -n 's/^RTL CHECK idle: \([0-9]*\) cycles .*/\1/p' "$log")"
    macro_gates="$(sed -n 's/^RTL CHECK macro gates: \([0-9]*\) gates, \([0-9]*\) edges$/\1/p' "$log")"
    macro_edges="$(sed -n 's/^RTL CHECK macro gates: \([0-9]*\) gates, \([0-9]*\) edges$/\2/p' "$log")"
    [ -n "$bins" ] && [ -n "$idle" ] && [ -n "$macro_gates" ] || fail "$name: the bound checks printed no result, log $log"
    [ "$macro_gates" -eq 10 ] || fail "$name: $macro_gates SRAM clock gates watched, the design has 10"
    echo "$name: $bins bins, $idle idle cycles, $macro_edges SRAM clock edges"
    bins_total=$((bins_total + bins))
    idle_total=$((idle_total + idle))
done

[ "$bins_total" -gt 0 ] || fail "no bin was written in any run"
[ "$idle_total" -gt 0 ] || fail "no run held the block idle"
latency="$(sed -n 's/^RTL CHECK latency: [0-9]* bins written \([0-9]*\) cycles .*/\1/p' "$log")"
echo "RTL CHECKS PASS: ${#runs[@]} runs, $bins_total bins written $latency cycles after the grant of their last sample, $idle_total idle cycles with every unit clock gate and the 10 SRAM clock gates shut, every SRAM clock edge with its chip enable"
