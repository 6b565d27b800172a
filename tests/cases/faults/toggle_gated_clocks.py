#!/usr/bin/env python3
# Deliberate test fault for the power ratio: the idle activity with every gated clock running

import os
import shutil
import sys

source_dir, out_dir = sys.argv[1:3]
runs = ("workload", "quarter", "idle")

# inputs
for run in runs:
    for name in ("events.log", "activity.vcd"):
        path = os.path.join(source_dir, run, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit("%s missing or empty" % path)

# untouched copies, unless the idle activity is damaged in place
in_place = os.path.realpath(source_dir) == os.path.realpath(out_dir)
for run in runs if not in_place else ():
    os.makedirs(os.path.join(out_dir, run), exist_ok=True)
    shutil.copyfile(os.path.join(source_dir, run, "events.log"), os.path.join(out_dir, run, "events.log"))
    if run != "idle":
        shutil.copyfile(os.path.join(source_dir, run, "activity.vcd"), os.path.join(out_dir, run, "activity.vcd"))

with open(os.path.join(source_dir, "idle", "activity.vcd")) as vcd:
    lines = vcd.readlines()

# header: pins of each cell scope and the vars behind each code
scopes = []
pins = {}
vars_of_code = {}
body_start = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["$scope"]:
        scopes.append(words[2])
    elif words[:1] == ["$upscope"]:
        scopes.pop()
    elif words[:1] == ["$var"]:
        size, code, name = words[2], words[3], words[4]
        vars_of_code[code] = vars_of_code.get(code, 0) + 1
        if size == "1":
            pins.setdefault(tuple(scopes), {})[name] = code
    elif words[:1] == ["$enddefinitions"]:
        body_start = number + 1
        break
if body_start is None:
    sys.exit("no $enddefinitions in the idle activity")

# Every clock tree buffer is zero-delay in the simulation, so each gated clock
# tree, down to the flop clock pins, shares the code of its gate's GCLK.
# The output follows the gate's own clock input, which is core_clk for every
# gate but the APB one, so the apb_clk bank stays at its own rate.
clock_of_gate = {}
for scope, names in pins.items():
    if {"CLK", "ENA", "SE", "GCLK"} <= names.keys():
        clock_of_gate[names["GCLK"]] = names["CLK"]
if not clock_of_gate:
    sys.exit("no clock gate (CLK, ENA, SE, GCLK) in the idle activity")
gated = {}
for output, clock in clock_of_gate.items():
    seen = {output}
    while clock in clock_of_gate:
        if clock in seen:
            sys.exit("clock gates in a loop at code %s" % clock)
        seen.add(clock)
        clock = clock_of_gate[clock]
    gated.setdefault(clock, []).append(output)

# value changes
changes = dict.fromkeys(clock_of_gate, 0)
with open(os.path.join(out_dir, "idle", "activity.vcd"), "w") as out:
    out.writelines(lines[:body_start])
    for line in lines[body_start:]:
        code = line[1:].rstrip("\n") if line[:1] in ("0", "1", "x", "z") else None
        if code in changes:
            continue
        out.write(line)
        for output in gated.get(code, ()):
            out.write(line[0] + output + "\n")
            changes[output] += 1

still = [code for code, count in changes.items() if count < 2]
if still:
    sys.exit("gated clock codes %s do not toggle" % " ".join(still))
count = sum(vars_of_code[code] for code in changes)
print("%d gated clock vars (%d gate outputs) now toggle with their clock, %d to %d changes each"
      % (count, len(changes), min(changes.values()), max(changes.values())))
