# Mindelo-ROIA

Mindelo-ROIA is the ROI-align crop resampler of the detection NPU: it holds one 64x32-pixel
feature window of one channel group (four INT8 channels) in eight SRAM banks, samples each
box descriptor as a 7x7 crop with 2x2 bilinear samples per bin, and sends the crops east in
batches of eight on a 64-bit stream. It is one flat block, top module `roia`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![Routed block: SRAMs dark grey, registers coloured by unit, other cells light blue](runs/roia_routed.png)

**Status: signed off.** `signoff run signoff/roia.toml` gave SIGNOFF PASS on the layout
built from commit 41cb651 (RTL of commit 7188666), and every project check below passed on
that layout. Figures that rest on the SRAMs' typical-only models (SRAM timing, power and
IR drop) are estimates. The RTL is frozen (see below).

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV, from the signed-off run (`runs/signoff.rst`),
unless the run column says otherwise.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` | 1.0 GHz at SS | setup slack +14.4 ps | sign-off `slack` | met |
| Hold | at SS and at FF | +8.2 ps at SS, +8.6 ps at FF | sign-off `slack` | met |
| `apb_clk` | 100 MHz | met with over 5 ns to spare | sign-off `slack` | met |
| Scan shift mode | 100 MHz | setup +779 ps, hold +8.2 ps | sign-off `slack` | met |
| Port budgets | 500 ps feature, 450 ps descriptor, 400 ps crop, 4 ns APB | in the SDC, no violation | sign-off `sdc`, `slack` | met |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC | sign-off `sdc` | met |
| Throughput | 98 cycles a crop | 98 | bench `test=workload` | met |
| Grant to packer write | at most 10 cycles | 7 by design; RTL assertion from the lane 1 corner registers | every bench run | met, see open items |
| Conflict check, grant and replay | one cycle | RTL assertion: a replayed lane issues in the next cycle | every bench run | met |
| SLVT share | at most 28% of cells | 13.09% | `scripts/check_cells.tcl` | met |
| Flops behind clock gates | at least 90% | 99.48% (20 synchronizer flops free) | `scripts/check_cells.tcl` | met |
| Idle standard-cell power | at most 15% of full load | 10.49% (1.19 of 11.36 mW) | `scripts/power_ratio.sh`, `test=idle` | met, estimate |
| Quarter-load standard-cell power | at most 40% of full load | 35.57% (4.04 of 11.36 mW) | `scripts/power_ratio.sh`, `test=quarter` | met, estimate |
| Static IR drop | 2% per rail | 1.19% | sign-off `ir` | met, estimate |
| Outline | 1.6:1, 53% at first synthesis | 1.588, 52.6% (core 161.244 x 101.52 um) | `scripts/check_floorplan.tcl` | met |
| Pins | west feature and descriptor, east crop, south APB, clocks, resets, scan; none north | as required | `scripts/check_floorplan.tcl` | met |
| Routing layers | signals M1 to M7, M8 and M9 power | as required | sign-off `routing`, `scripts/check_floorplan.tcl` | met |
| Scan | full scan, chains 0 to 6 `core_clk`, 7 `apb_clk` | 3,871 flops on 8 chains, every chain flushed | `scripts/scan_shift.sh` | met |

The three power figures for the hand-off (standard cells, SS, extracted parasitics): full
load 11.36 mW, quarter load 4.04 mW, idle 1.19 mW. With the SRAMs, sign-off's full-load
figure is 51.1 mW, 39.7 mW of it in the SRAMs (estimate).

## RTL freeze

The RTL is frozen at commit 7188666. The outline is fixed: die 165.564 x 105.84 um, core
161.244 x 101.52 um from (2.16, 2.16), in `flow/outline.tcl`. Any later RTL change names
its reason: a report, a review finding or a failing test.

## Open items

- The latency assertion in `roia_interpolate` starts at the lane 1 corner registers (G+3);
  the three cycles from the grant to those registers are plain registers in
  `roia_gather_read` with no stall path, checked by reading the RTL, not by an assertion.
- Four mutants of the default draw survive (14, 15, 18, 95). The bench's analysis finds
  that none changes behaviour at the ports within the specification's bounds; they are
  listed in `tb/README.rst`.
- The window banks' assertion that reads and writes never meet reports X inputs before
  reset in the four-state Icarus run; it fails nothing there.
- The hand-off views (`make views`) were written from the signed-off layout; no view is
  committed and the views are not compared by sign-off.

## Using it

The project needs the machine's EDA tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the model self-test, the four-state reset run, the flow to placement with its checks, the scan shift simulation and cell checks on the placed block, and `signoff run --early` on the placed database |
| `make` | Synthesis to the final database and GDS |
| `make signoff` | The project's checks on the final layout, then the whole sign-off run |
| `make views` | GDS, abstract LEF, netlist, SPEF, SDC, and Liberty at SS, TT and FF, each corner in its own session |

Build output goes to `build/` (or `BUILD=`), which is never committed. `THREADS` (default
8) is part of every stage's inputs, so results repeat at a fixed thread count.

## Documents

- `doc/interface.rst`: Mindelo-ROIA interface, the specification at the ports and registers
- `doc/plan.rst`: Mindelo-ROIA plan, units, pipeline, memories, clocks, power intent, sizing
- `doc/constraints.rst`: timing constraints and budgets
- `doc/flow.rst`: floorplan and flow
- `doc/design_review.rst`: review of the plan
- `tb/README.rst`: the testbench runs
- `runs/`: run records
