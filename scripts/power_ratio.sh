#!/usr/bin/env bash
# Idle and quarter-load power against full load at SS, of the standard cells and of the block with its SRAMs; settings NETLIST, ODB, SPEF, FLOW_HOME, THREADS, ACTIVITY
set -euo pipefail

fail() {
    echo "POWER FAIL $*" >&2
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

results="$root/build/flow/results"
netlist="$(absolute "${NETLIST:-$results/final.v}")"
odb="$(absolute "${ODB:-$results/final.odb}")"
# An empty SPEF estimates the parasitics from placement.
spef="${SPEF-$results/final.spef}"
[ -z "$spef" ] || spef="$(absolute "$spef")"
platform_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
threads="${THREADS:-4}"
out="$root/build/power"
sdc="$root/constraints/roia_func.sdc"
models=(tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v)
runs=(workload quarter idle)
idle_limit=15
quarter_limit=40
block_idle_limit=15
block_quarter_limit=40
sram_macros=10
period_ns=1.0
quarter_cycles=392

# With ACTIVITY, each run's events.log and activity.vcd come from ACTIVITY/RUN
# instead of a simulation, for example to time power again after an ECO.
activity="${ACTIVITY:-}"
[ -z "$activity" ] || activity="$(absolute "$activity")"
inputs="${activity:-$out}"

# inputs
for tool in openroad timeout awk; do
    command -v "$tool" > /dev/null || fail "setup: $tool not found"
done
if [ -z "$activity" ]; then
    for tool in yosys verilator; do
        command -v "$tool" > /dev/null || fail "setup: $tool not found"
    done
    [ -s "$netlist" ] || fail "setup: netlist $netlist missing or empty"
    for file in tb/roia_tb.sv scripts/power_probe.sv "${models[@]}"; do
        [ -s "$file" ] || fail "setup: $file missing"
    done
else
    for run in "${runs[@]}"; do
        for file in events.log activity.vcd; do
            [ -s "$activity/$run/$file" ] || fail "setup: $activity/$run/$file missing or empty"
        done
    done
fi
[ -s "$odb" ] || fail "setup: database $odb missing or empty"
[ -z "$spef" ] || [ -s "$spef" ] || fail "setup: parasitics $spef missing or empty"
[ -d "$platform_dir/lib/NLDM" ] || fail "setup: Liberty directory $platform_dir/lib/NLDM missing"
for file in scripts/power_report.tcl "$sdc"; do
    [ -s "$file" ] || fail "setup: $file missing"
done
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "setup: THREADS '$threads' is not a count"

if [ -z "$spef" ]; then
    mark=" estimate"
    parasitics="estimated from placement"
else
    mark=""
    parasitics="$spef"
fi
if [ -z "$activity" ]; then
    echo "netlist    $netlist"
else
    echo "activity   $activity, no simulation"
fi
echo "database   $odb"
echo "parasitics $parasitics"
# ACTIVITY may be this folder, so its runs keep their inputs and lose only the power
# results.
if [ -z "$activity" ]; then
    rm -rf "$out/sim" "${runs[@]/#/$out/}"
else
    for run in "${runs[@]}"; do
        rm -f "$out/$run/power.log" "$out/$run/instances.tsv"
    done
fi
mkdir -p "$out/sim"

if [ -z "$activity" ]; then
    # cell models
    SECONDS=0
    if ! yosys -q -l "$out/sim/cells.log" -p "tcl scripts/scan_cells.tcl $platform_dir/lib/NLDM $out/sim/cells.v" > /dev/null 2>&1; then
        tail -n 20 "$out/sim/cells.log"
        fail "setup: cell models not written"
    fi
    echo "cell models: $(grep -c '^module' "$out/sim/cells.v") modules, $SECONDS s"

    # Bench and probe are two tops. The cells come from libraries, so that only the used
    # ones are built. Cell pins are traced by name, and most instances start with '_'.
    SECONDS=0
    library=()
    for file in "$out/sim/cells.v" "${models[@]}"; do
        library+=(-v "$file")
    done
    status=0
    timeout 1800 verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
        -j "$threads" --Mdir "$out/sim/obj" -o roia_power \
        tb/roia_tb.sv scripts/power_probe.sv "$netlist" "${library[@]}" > "$out/sim/build.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
        tail -n 20 "$out/sim/build.log"
        [ "$status" -ne 124 ] || fail "setup: Verilator build timed out"
        fail "setup: Verilator build failed, log $out/sim/build.log"
    fi
    echo "build: $SECONDS s"
fi

# simulate RUN LOG [plusargs]: one bench run from the project root, which must pass
simulate() {
    local run="$1" log="$2"
    shift 2
    local status=0
    # The flops keep only QN, so a start of zeros drives crop_valid high before the
    # reset acts, and the bench counts that word. A start of ones reads as zeros.
    timeout 600 "$out/sim/obj/roia_power" +verilator+seed+1 +verilator+rand+reset+1 \
        "+test=$run" "+period_ns=$period_ns" "$@" > "$log" 2>&1 || status=$?
    [ "$status" -ne 124 ] || fail "$run: simulation timed out, log $log"
    [ "$status" -eq 0 ] || fail "$run: simulation ended with status $status, log $log"
    if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        grep -m 5 'BENCH ERROR' "$log" >&2 || true
        fail "$run: no bench pass on the netlist, log $log"
    fi
}

# window RUN LOG: steady-state window "FROM TO" in ns from the first simulation
window() {
    local run="$1" log="$2"
    case "$run" in
        workload)
            awk '$1 == "FIGURE" && $2 == "power_from_ns" { from = $3 }
                 $1 == "FIGURE" && $2 == "power_to_ns" { to = $3 }
                 END { if (from != "" && to != "") print from, to }' "$log"
            ;;
        quarter)
            # From the 9th to the 33rd descriptor: 24 whole intervals, three whole
            # batches, after the first batch and before the final drain.
            awk '$1 == "POWER" && $2 == "desc" { desc[count++] = $3 }
                 END { if (count >= 33) print desc[8], desc[32] }' "$log"
            ;;
        idle)
            # the longest stretch without a transfer, less 500 ns to settle and 50 ns
            # before the next APB setup phase
            awk '$1 == "POWER" && $2 ~ /^(feat|desc|batch|apb)$/ {
                     if (last != "" && $3 - last > gap) { gap = $3 - last; start = last; end = $3 }
                     last = $3
                 }
                 END { if (gap > 0) printf "%.3f %.3f\n", start + 500, end - 50 }' "$log"
            ;;
    esac
}

declare -A from_ns to_ns
for run in "${runs[@]}"; do
    mkdir -p "$out/$run"
    SECONDS=0
    [ -n "$activity" ] || simulate "$run" "$out/$run/events.log"
    events="$inputs/$run/events.log"
    from=""
    to=""
    read -r from to < <(window "$run" "$events") || true
    [ -n "$from" ] && [ -n "$to" ] || fail "$run: no steady-state window found, log $events"
    from_ns[$run]="$from"
    to_ns[$run]="$to"

    # transfers inside the window
    read -r span feat desc batch apb < <(awk -v from="$from" -v to="$to" '
        BEGIN { count["feat"] = count["desc"] = count["batch"] = count["apb"] = 0 }
        $1 == "POWER" && ($2 in count) && $3 >= from && $3 < to { count[$2]++ }
        END { printf "%.3f %d %d %d %d\n", to - from, count["feat"], count["desc"], count["batch"], count["apb"] }' \
        "$events")
    echo "$run: window $from to $to ns ($span ns), transfers inside: feat $feat desc $desc batch $batch apb $apb"
    awk -v span="$span" 'BEGIN { exit !(span >= 3000) }' || fail "$run: window of $span ns, under 3000 ns"
    case "$run" in
        quarter)
            awk -v span="$span" -v expected="$((24 * quarter_cycles))" -v period="$period_ns" \
                'BEGIN { exit !(span > expected * period - 0.01 && span < expected * period + 0.01) }' \
                || fail "quarter: descriptors not $quarter_cycles cycles apart across the window"
            [ "$feat" -eq 0 ] && [ "$desc" -eq 24 ] || fail "quarter: window holds $feat feature beats and $desc descriptors, expected 0 and 24"
            ;;
        idle)
            [ $((feat + desc + batch + apb)) -eq 0 ] || fail "idle: transfers inside the window"
            ;;
    esac
    [ -z "$activity" ] || continue

    # Dump from the window start to the end of the run, then cut at the window end,
    # with times from 0 so that the file spans exactly the window. The bench's real
    # variables are dropped, because OpenSTA reads an identifier that starts with '#'
    # after a real value as a time stamp.
    simulate "$run" "$out/$run/dump.log" "+power_vcd=$out/$run/full.vcd" "+power_from_ns=$from"
    if ! diff -q <(grep -E '^POWER (feat|desc|batch|apb) ' "$out/$run/events.log") \
            <(grep -E '^POWER (feat|desc|batch|apb) ' "$out/$run/dump.log") > /dev/null; then
        fail "$run: the dumping run differs from the first one"
    fi
    from_ps="$(awk -v time="$from" 'BEGIN { printf "%.0f", time * 1000 }')"
    to_ps="$(awk -v time="$to" 'BEGIN { printf "%.0f", time * 1000 }')"
    status=0
    awk -v from="$from_ps" -v to="$to_ps" '
        /^#[0-9]+$/ {
            time = substr($0, 2) + 0
            if (!started && time != from) { bad = 1; exit }
            started = 1
            if (time > to) {
                if (last < to) printf "#%d\n", to - from
                done = 1
                exit
            }
            last = time
            printf "#%d\n", time - from
            next
        }
        /^r/ { next }
        { print }
        END { if (bad) exit 2; if (!done) exit 3 }' "$out/$run/full.vcd" > "$out/$run/activity.vcd" || status=$?
    [ "$status" -ne 2 ] || fail "$run: dump does not start at $from ns"
    [ "$status" -ne 3 ] || fail "$run: dump ends before $to ns"
    [ "$status" -eq 0 ] || fail "$run: cutting the dump failed"
    rm "$out/$run/full.vcd"
    echo "$run: simulation $SECONDS s, activity $(du -m "$out/$run/activity.vcd" | cut -f 1) MB"
done

# power of the three runs, in three single-threaded OpenROAD sessions side by side
SECONDS=0
declare -A pids statuses
for run in "${runs[@]}"; do
    env PLATFORM_DIR="$platform_dir" ODB="$odb" SPEF="$spef" VCD="$inputs/$run/activity.vcd" RUN="$run" \
        SDC="$sdc" THREADS=1 OUT="$out/$run" \
        timeout 1800 openroad -no_init -exit scripts/power_report.tcl > "$out/$run/power.log" 2>&1 &
    pids[$run]=$!
done
for run in "${runs[@]}"; do
    statuses[$run]=0
    wait "${pids[$run]}" || statuses[$run]=$?
done
declare -A cells_mw annotated_pct sram_dynamic_mw sram_leakage_mw block_mw
for run in "${runs[@]}"; do
    log="$out/$run/power.log"
    status="${statuses[$run]}"
    [ "$status" -ne 124 ] || fail "$run: OpenROAD timed out, log $log"
    if [ "$status" -ne 0 ] || grep -qE '^(\[ERROR|Error:)' "$log"; then
        tail -n 20 "$log"
        fail "$run: OpenROAD failed, log $log"
    fi
    cells_mw[$run]="$(awk '$1 == "POWER" && $2 == "cells" { print $4 }' "$log")"
    annotated_pct[$run]="$(awk '$1 == "POWER" && $2 == "annotated" { print $4 }' "$log")"
    [ -n "${cells_mw[$run]}" ] && [ -n "${annotated_pct[$run]}" ] || fail "$run: no power figures, log $log"

    # SRAM macros
    macro_mw="$(awk '$1 == "POWER" && $2 == "design" && $6 == "macro_mw" { print $7 }' "$log")"
    [ -n "$macro_mw" ] || fail "$run: no macro power figure, log $log"
    lines="$(grep -c '^POWER sram ' "$log" || true)"
    [ "$lines" -eq 1 ] || fail "$run: $lines SRAM power lines instead of one, log $log"
    count=""
    read -r count dynamic leakage total < <(awk -v run="$run" '
        $1 == "POWER" && $2 == "sram" {
            number = "^[0-9]+[.][0-9]+$"
            if (NF == 12 && $3 == run && $4 == "macros" && $5 ~ /^[0-9]+$/ && $6 == "dynamic" && $7 ~ number &&
                $8 == "leakage" && $9 ~ number && $10 == "total" && $11 ~ number && $12 == "mW")
                print $5, $7, $9, $11
        }' "$log") || true
    [ -n "$count" ] || fail "$run: SRAM power line not parsed: $(grep '^POWER sram ' "$log")"
    [ "$count" -eq "$sram_macros" ] || fail "$run: $count SRAM macros found, expected $sram_macros, log $log"
    # The standard cells are the design less its macro group, so the SRAMs must be all of
    # that group, or the block total would count some power twice or not at all.
    awk -v sram="$total" -v macro="$macro_mw" 'BEGIN { exit !(sram - macro < 0.001 && macro - sram < 0.001) }' \
        || fail "$run: SRAM power $total mW is not the macro group's $macro_mw mW, log $log"
    sram_dynamic_mw[$run]="$dynamic"
    sram_leakage_mw[$run]="$leakage"
    block_mw[$run]="$(awk -v cells="${cells_mw[$run]}" -v sram="$total" 'BEGIN { printf "%.4f", cells + sram }')"
done
echo "power: $SECONDS s"

# results
for run in "${runs[@]}"; do
    grep -E '^POWER (annotated|design|cells|sram|group) ' "$out/$run/power.log"
    awk -v share="${annotated_pct[$run]}" 'BEGIN { exit !(share >= 90) }' \
        || fail "$run: activity annotates ${annotated_pct[$run]} % of the pins, under 90 %"
done
echo
echo "idle power by kind, Vt flavour and unit, largest first"
grep -E '^POWER (kind|flavour) idle ' "$out/idle/power.log"
grep '^POWER unit idle ' "$out/idle/power.log" | head -n 12
echo
for run in "${runs[@]}"; do
    echo "FIGURE power_${run}_mw ${cells_mw[$run]}$mark"
done
awk -v full="${cells_mw[workload]}" 'BEGIN { exit !(full > 0) }' || fail "full-load power is not positive"
idle_ratio="$(awk -v part="${cells_mw[idle]}" -v full="${cells_mw[workload]}" 'BEGIN { printf "%.2f", 100 * part / full }')"
quarter_ratio="$(awk -v part="${cells_mw[quarter]}" -v full="${cells_mw[workload]}" 'BEGIN { printf "%.2f", 100 * part / full }')"
echo "FIGURE idle_ratio_pct $idle_ratio$mark"
echo "FIGURE quarter_ratio_pct $quarter_ratio$mark"

# The SRAMs have only a typical Liberty view, so every figure with them is an estimate.
for run in "${runs[@]}"; do
    echo "FIGURE sram_dynamic_${run}_mw ${sram_dynamic_mw[$run]} estimate"
    echo "FIGURE sram_leakage_${run}_mw ${sram_leakage_mw[$run]} estimate"
    echo "FIGURE block_${run}_mw ${block_mw[$run]} estimate"
done
awk -v full="${block_mw[workload]}" 'BEGIN { exit !(full > 0) }' || fail "full-load block power is not positive"
block_idle_ratio="$(awk -v part="${block_mw[idle]}" -v full="${block_mw[workload]}" 'BEGIN { printf "%.2f", 100 * part / full }')"
block_quarter_ratio="$(awk -v part="${block_mw[quarter]}" -v full="${block_mw[workload]}" 'BEGIN { printf "%.2f", 100 * part / full }')"
echo "FIGURE block_idle_ratio_pct $block_idle_ratio estimate"
echo "FIGURE block_quarter_ratio_pct $block_quarter_ratio estimate"
echo
printf '%-8s %-14s %-22s %12s %10s %8s %16s %16s %10s %12s\n' run bench window_ns standard_mw annotated ratio \
    sram_dynamic_mw sram_leakage_mw block_mw block_ratio
for run in "${runs[@]}"; do
    case "$run" in
        idle) ratio="$idle_ratio %"; block_ratio="$block_idle_ratio %" ;;
        quarter) ratio="$quarter_ratio %"; block_ratio="$block_quarter_ratio %" ;;
        *) ratio=""; block_ratio="" ;;
    esac
    window_ns="$(awk -v from="${from_ns[$run]}" -v to="${to_ns[$run]}" 'BEGIN { printf "%.1f-%.1f", from, to }')"
    printf '%-8s %-14s %-22s %12s %9s%% %8s %16s %16s %10s %12s\n' "$run" "test=$run" "$window_ns" \
        "${cells_mw[$run]}" "${annotated_pct[$run]}" "$ratio" \
        "${sram_dynamic_mw[$run]}" "${sram_leakage_mw[$run]}" "${block_mw[$run]}" "$block_ratio"
done
echo "SRAM and block columns are estimates on the typical-only SRAM Liberty."

verdict=0
if ! awk -v ratio="$idle_ratio" -v limit="$idle_limit" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "POWER FAIL idle ratio $idle_ratio % (test=idle over test=workload) above $idle_limit %" >&2
    verdict=1
fi
if ! awk -v ratio="$quarter_ratio" -v limit="$quarter_limit" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "POWER FAIL quarter ratio $quarter_ratio % (test=quarter over test=workload) above $quarter_limit %" >&2
    verdict=1
fi
if ! awk -v ratio="$block_idle_ratio" -v limit="$block_idle_limit" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "POWER FAIL block idle ratio $block_idle_ratio % (standard cells and SRAM Liberty, test=idle over test=workload, estimate) above $block_idle_limit %" >&2
    verdict=1
fi
if ! awk -v ratio="$block_quarter_ratio" -v limit="$block_quarter_limit" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "POWER FAIL block quarter ratio $block_quarter_ratio % (standard cells and SRAM Liberty, test=quarter over test=workload, estimate) above $block_quarter_limit %" >&2
    verdict=1
fi
[ "$verdict" -eq 0 ] || exit 1
echo "POWER PASS standard cells${mark:+ (estimate)}: idle $idle_ratio %, quarter $quarter_ratio %; block with SRAM Liberty (estimate): idle $block_idle_ratio %, quarter $block_quarter_ratio %"
