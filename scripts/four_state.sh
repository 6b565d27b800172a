#!/usr/bin/env bash
# Four-state reset check of roia in Icarus; usage: scripts/four_state.sh [model directory]
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 1

models="${1:-tb/models}"
out="build/tb/four_state"
pass_line="FOUR STATE PASS"

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "four_state: $tool not found" >&2
        exit 1
    fi
done

# RTL as design.json lists it, else every file in rtl/
if [ -f design.json ]; then
    if ! rtl="$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')"; then
        echo "four_state: design.json has no file list" >&2
        exit 1
    fi
else
    rtl="$(ls rtl/*.v)"
fi

model_files="$(ls "$models"/*.v 2> /dev/null)"
if [ -z "$rtl" ] || [ -z "$model_files" ]; then
    echo "four_state: no RTL or no models in $models" >&2
    exit 1
fi

mkdir -p "$out"
# shellcheck disable=SC2086
if ! iverilog -g2012 -s roia_four_state_tb -o "$out/roia_four_state.vvp" \
        tb/roia_four_state_tb.v $rtl $model_files > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "four_state: compile failed" >&2
    exit 1
fi

timeout 300 vvp -n "$out/roia_four_state.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
    echo "four_state: simulation ended with status $status" >&2
    exit 1
fi

# Icarus prints a failed assertion, $error and $fatal as ERROR: or FATAL: lines.
reports="$(grep -cE '^(ERROR|FATAL):' "$out/run.log")"
if [ "$reports" -ne 0 ]; then
    echo "four_state: $reports assertion or error reports in the simulation log, first:" >&2
    grep -m 1 -A 1 -E '^(ERROR|FATAL):' "$out/run.log" >&2
    exit 1
fi
if ! grep -q "^$pass_line" "$out/run.log"; then
    echo "four_state: no pass line" >&2
    exit 1
fi
exit 0
