# Mindelo-ROIA

Mindelo-ROIA is the ROI-align crop resampler of the detection NPU: it holds one 64x32-pixel
feature window of one channel group (four INT8 channels) in eight SRAM banks, samples each
box descriptor as a 7x7 crop with 2x2 bilinear samples per bin, and sends the crops east in
batches of eight on a 64-bit stream. It is one flat block, top module `roia`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![Placed block: SRAMs dark grey, registers coloured by unit, other cells light blue](runs/roia_placed.png)

**Status: not signed off.** The block is placed at full size and meets setup at SS before
the clock tree. Clock tree, routing and the full sign-off run are open.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV unless said otherwise. The layout figures come
from the placement at commit 630141d (RTL of commit 63fde3f), the bench figures from
`signoff run --only lock,design,bench,coverage,mutants` on the RTL of that commit.
Figures that rest on the SRAMs' typical-only models are estimates.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` | 1.0 GHz at SS, hold also at FF | WNS +21.1 ps, ideal clocks, placed | first placement | open until sign-off |
| `apb_clk` | 100 MHz | met with over 5 ns to spare, placed | first placement | open until sign-off |
| Port budgets | 500 ps feature, 450 ps descriptor, 400 ps crop, 4 ns APB | in the SDC, met at placement | first placement | open until sign-off |
| Throughput | 98 cycles a crop | 98 | bench `test=workload` | met on RTL |
| Grant to packer write | at most 10 cycles | 7 by design, RTL assertion from the lane 1 corner registers | all bench runs | met on RTL, see open items |
| Conflict check, grant and replay | one cycle | RTL assertion: a replayed lane issues in the next cycle | all bench runs | met on RTL |
| SLVT share | at most 28% of cells | 14.71% | first placement, `scripts/check_cells.tcl` | open until final layout |
| Flops behind clock gates | at least 90% | 99.48% | first placement, `scripts/check_cells.tcl` | open until final layout |
| Idle power | at most 15% of full load | not measured | | open |
| Quarter-load power | at most 40% of full load | not measured | | open |
| Static IR drop | 2% per rail | not measured | | open |
| Outline | 1.6:1, 53% at first synthesis | 1.588, 52.6% (core 161.244 x 101.52 um) | first placement | met |

## Closed and open

Closed: the specification, the reference model with its cases, the RTL of every unit at full
size, the testbench (eleven runs, all passing), coverage and mutants within sign-off's bars,
constraints for both modes passing `signoff run --early`, and the flow through placement.

Open: clock tree, routing, GDS and the full sign-off run; the power ratios and IR drop; hold
at FF; the scan shift simulation. Open items of sign-off stand in `signoff/pending`.

## Using it

The project needs the machine's EDA tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the model self-test, the four-state reset run, the flow to placement with its checks, and `signoff run --early` on the placed database |
| `make` | Synthesis to the final layout |
| `make signoff` | The whole sign-off run |

Build output goes to `build/`, which is never committed.

## Documents

- `doc/interface.rst`: Mindelo-ROIA interface, the specification at the ports and registers
- `doc/plan.rst`: Mindelo-ROIA plan, units, pipeline, memories, clocks, power intent, sizing
- `doc/constraints.rst`: timing constraints and budgets
- `doc/flow.rst`: floorplan and flow
- `doc/design_review.rst`: review of the plan
- `runs/`: run records
