# Mindelo-ROIA

Mindelo-ROIA is the ROI-align crop resampler of the detection NPU: it holds one 64x32-pixel
feature window of one channel group (four INT8 channels) in eight SRAM banks, samples each
box descriptor as a 7x7 crop with 2x2 bilinear samples per bin, and sends the crops east in
batches of eight on a 64-bit stream. It is one flat block, top module `roia`, on ASAP7 at
1.0 GHz, with ten SRAM macros.

![Routed block: SRAMs dark grey, registers coloured by unit, other cells light blue](runs/roia_routed.png)

## Releases

**Release 1.4 is a new layout of a changed RTL in a 1.6:1 die of the frozen area.** The
die is 167.508 x 104.61 um (1.601:1) in place of release 1.3's 165.564 x 105.84 um (1.564:1).
The RTL no longer raises `BUSY` on a flush with no slot, and `WINDOWS` and `BATCHES` now
change at the edge of their status bits, so no register read sees the status side of an
event without its count (`runs/closure_1.4.rst`). The crop pins moved east with the east
edge, and every other pin kept its position. The layout is built by commit b48cd64.
A clean clone built it, and `make signoff SIGNOFF_ARGS=--record` on that build, run at
c377b0d (the same flow inputs), gave **SIGNOFF PASS** (30 passed, 28 faults), and `make release`, run alone afterwards on the
same build, **SIGNOFF PASS** (31 passed) (`runs/release.rst`).

**Release 1.3** implemented release 1.2's RTL again with the pins fixed by the pin table
and the SRAM clock pins back at their release 1.1 latency (f35947d). **Release 1.2** gated
each SRAM macro's clock with its own chip enable (626ff46). **Release 1.1** was the layout of
release 1.0 with new hand-off views (3a5acdf), and **release 1.0** the layout built from
8011aa8. Each stays buildable from its commit, and `runs/release.rst` records each
release's sign-off. No script or patch of an earlier layout lies outside the flow. Nothing
is on a pending list, and every target of the specification is met; the open items below
are known limits of the checks and models.

Figures that rest on the SRAMs' typical-only models (SRAM timing, power and IR drop) are
estimates.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV, from the release 1.4 sign-off run (`make signoff`
from a clean clone, the layout of b48cd64; `runs/release.rst`, `runs/signoff.csv`)
and the project's own checks on that build (`runs/closure_1.4.rst`).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| `core_clk` | 1.0 GHz at SS | setup slack +31.9 ps | sign-off `slack` | met |
| Hold | at SS and at FF | +23.4 ps at SS, +9.1 ps at FF | sign-off `slack` | met |
| `apb_clk` | 100 MHz | met with over 5 ns to spare | sign-off `slack` | met |
| Scan shift mode | 100 MHz | setup +761 ps, hold +9.1 ps | sign-off `slack` | met |
| Port budgets | 500 ps feature, 450 ps descriptor, 400 ps crop, 4 ns APB | in the SDC, no violation | sign-off `sdc`, `slack` | met |
| Uncertainty | 30 ps setup, 8 ps hold | in the SDC | sign-off `sdc` | met |
| Die area | 17,523.0 to 17,523.3 um2 | 17,523.01 um2 (167.508 x 104.61 um) | sign-off `goals` | met |
| Cells | at most 1.5 times the 70,000 planned | 32,985 logic cells | sign-off `size` | met |
| Throughput | 98 cycles a crop | 98 | bench `test=workload` | met |
| Grant to packer write | at most 10 cycles, exactly 7 at `LANE_CHANNELS` 4 | 7 for every bin of every run | `tb/rtl_checks.sh`, all twelve runs | met |
| Conflict check, grant and replay | one cycle | RTL assertion: a replayed lane issues in the next cycle | every bench run | met |
| Status copies | `BUSY` only for a box; a counter never behind its status bit | `BUSY` in 0 of 240 reads after empty flushes; both change one edge after the port transfer in 24 of 24 events | bench `test=status_copies`, `tb/rtl_checks.sh` | met |
| SLVT share | at most 28% of cells | 10.07% | `scripts/check_cells.tcl` | met |
| Flops behind clock gates | at least 90%, and none ungated outside the synchronizers | 99.48% (20 synchronizer flops free) | `scripts/check_cells.tcl` | met |
| SRAM clock pins behind their own gate | 10 of 10 | 10 of 10 | `scripts/check_cells.tcl` | met |
| Idle standard-cell power | at most 15% of full load | 7.49% (0.84 of 11.26 mW) | `scripts/power_ratio.sh`, `test=idle` | met, estimate |
| Quarter-load standard-cell power | at most 40% of full load | 33.49% (3.77 of 11.26 mW) | `scripts/power_ratio.sh`, `test=quarter` | met, estimate |
| Idle block power, standard cells and SRAM Liberty | at most 15% of full load | 6.23% (2.13 of 34.25 mW) | `scripts/power_ratio.sh`, `test=idle` | met, estimate |
| Quarter-load block power, same basis | at most 40% of full load | 32.03% (10.97 of 34.25 mW) | `scripts/power_ratio.sh`, `test=quarter` | met, estimate |
| Full-load block power | not above 51.1 mW | 45.8 mW | sign-off `power` | met, estimate |
| SRAM clock pin latency | within 10 ps of release 1.1 at SS and FF | 10 of 10 pins, within 6.9 ps at SS and FF | `make clock-report` | met |
| SRAM clock pin slew | under 60 ps at TT | 36.0 ps at most | `make clock-report` | met |
| Static IR drop | 2% per rail | 1.13% VDD, 1.03% VSS | sign-off `ir` | met, estimate |
| Outline | 1.6:1 die, 53% at first synthesis | die 1.601 (167.508 x 104.61 um), 52.35% of the core (163.188 x 101.52 um) | `scripts/check_floorplan.tcl` | met |
| Pins | west feature and descriptor, east crop, south APB, clocks, resets, scan; none north; at the pin table's rows for the top | 366 of 366 at their rows, abstract equal to the table | `scripts/check_floorplan.tcl`, `make check-views` | met |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal wire above M7 | sign-off `routing`, `scripts/check_floorplan.tcl` | met |
| Scan | full scan, chains 0 to 6 `core_clk`, 7 `apb_clk` | 3,870 flops on 8 chains, every chain flushed | `scripts/scan_shift.sh` | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 93% (28), 95% (19) | sign-off `mutants` | met |
| Own checks seen to fail | every own check and CI condition | 28 faults, each caught with its own message | sign-off `faults` | met |

The three power figures for the hand-off (SS, extracted parasitics, `scripts/power_ratio.sh`
on the release 1.4 layout): standard cells 11.26 mW at full load (`test=workload`), 3.77 mW
at quarter load (`test=quarter`) and 0.84 mW idle (`test=idle`); with the SRAMs' Liberty
power, 34.25, 10.97 and 2.13 mW (estimates). Sign-off's full-load figure is 45.8 mW, 34.5 mW
of it in the SRAMs (estimate).

## Hand-off views

`make views` writes each view into `build/flow/views/` from the final database: the GDS
(`roia.gds`), the abstract LEF (`roia.lef`), the final netlist (`roia.v`), the SPEF of each
corner (`roia_SS.spef`, `roia_TT.spef`, `roia_FF.spef`, equal because the kit has one set of
RC rules), the SDC of each mode (`roia_func.sdc`, `roia_shift.sdc`, standalone with resolved
values) and an early and a late Liberty model at SS, TT and FF (`roia_SS_early.lib`,
`roia_SS_late.lib` and so on), measured on the block's own STA with the 5% OCV, one corner
a session, without the clock ports' driving cell. The LEF, the six Liberty models and the
two SDC views are committed in `views/`, and sign-off's `rebuilt` check compares them with
the ones just built. `make check-views` times every port on the block and through the
models under the same port conditions and fails where a model is optimistic or more than
10 ps pessimistic. `make check-top` joins the supply of two instances in a top built with
stock `pdngen` commands and holds the drop at their pins to the top's share, at the
full-load power of `runs/signoff.csv`; `make signoff` runs the same check on the build's own
abstract with the power of its own sign-off run, and prints which power it used. Every
signal pin stands where `constraints/roia_pins.txt` puts it: the floorplan places the pins
from that table, and the floorplan check, `make check-views` and `make check-pin-table`
compare the databases and the abstract with it. A pin moves only by an edit of the table in
a commit of its own (`doc/flow.rst`, Pins).
`doc/integration.rst` is the integration note for the NPU top.

## Open items

- The top joins the block's M9 supply pins from Pad through V9 (`make check-top`). The
  platform's KLayout layer map has no Pad layer, so a top must add one to stream its Pad
  straps, and the kit gives Pad and V9 no resistance, so `check-top` assumes M9's and V8's.
  PSM draws each instance's current through one node, so the drop that `check-top` reads at
  the pins (0.28% VDD, 0.66% VSS at release 1.4's 45.8 mW) is a model figure, and nothing
  above the Pad straps is in it. The block's M9 pins end 2.151 um inside the south edge and
  0.921 um inside the north edge; a top grid on M9 alone cannot reach them (`runs/views.rst`).
- The abstract LEF obstructs M1 to M8, not only M1 to M7, because the block's own supply
  straps are on M8.
- The Liberty models were compared with the block at the SDC's port conditions (a BUFx2 on
  each input, 5 fF on each output); input requirements are scalars, and each carries 2 ps
  for the lumped pin capacitance. The reset pins' 1,000 ps maximum delay is not in the
  models. No top with two instances was timed flat against the models.
- The tree stage's wire estimate was fitted to the extraction of release 1.3's netlist and
  placement (22.0 ohm and 0.131 fF per um for the tree, 20.2 ohm and 0.101 fF per um for the
  SRAM gates' wires on the root's rule, taps read 7.5 / 3.5 ps late at SS / FF;
  `runs/closure_1.3.rst`). Release 1.4 kept the values, and its pins came within 6.9 ps of
  release 1.1, but the values were not measured again on the new die.
- The flow times SS and FF in one session, in which the FF arcs of the XNOR2, XOR2 and
  HAxp5 RVT cells do not link (STA-1111). On release 1.2's layout 58 hold endpoints read
  0.5 to 5.8 ps better at FF in the flow than at sign-off; the 10 ps hold margin covers it
  (`doc/flow.rst`, Repair margins).
- The origin steps of the four orientations (`make pin-report`, lines `GRID`) are printed
  for the integration note but held by no check. A die height off the 0.006 um grid left MX
  and R180 without an origin on the site grid in a first layout of release 1.4, and only the
  report showed it (`runs/closure_1.4.rst`).
- The grant-to-write latency check, the idle clock-gate check, the SRAM clock gate check and
  the status order check run in `tb/rtl_checks.sh`, bound into the RTL, and not inside sign-off's bench runs:
  sign-off's design rule keeps the bench at the ports, because the same bench runs on
  netlists. `make test` and `make own-checks` run them. The capture assertions that replace
  the SRAM models' X on a stale read are in the RTL and run in every bench run on the RTL.
- Three mutants of the default draw survive (15, 18, 95). Mutant 15 is caught by the idle
  clock-gate check of `tb/rtl_checks.sh` but shows at no port; 18 and 95 show under no input
  within the specification. Sign-off sets aside mutant 8 (a bank's read enable stuck at 1)
  as a change to a RAM's idle pins; the idle clock-gate check catches it. The arguments are
  in `tb/README.rst`.
- The window banks' assertion compares only enables known to be high, since that module has
  no reset input; an X on a bank enable after reset is left to the four-state run.
- The worst setup path of release 1.4 runs from `feat_valid` to the loader's `feat_ready`
  register (+31.9 ps at SS); the lane 1 operand-isolation enable (`runs/worst_paths.rst`,
  release 1.0) no longer limits, so its register was not duplicated.
- `LANE_CHANNELS` = 2 was run only in unit-level scratch benches, not by the top bench.
- The SRAM macros' power figures rest on their typical-only Liberty, which charges a
  clock edge the same energy with or without chip enable.

## Using it

The project needs the machine's EDA tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the RTL checks, the model self-test, the four-state reset run, the flow to placement with its checks (the floorplan check against the pin table among them), the committed abstract against the pin table, the scan shift simulation and cell checks on the placed block, `signoff run --early` on the placed database, and the two-instance supply check of the committed LEF |
| `make` | Synthesis to the final database and GDS |
| `make views` | The hand-off views above |
| `make check-views`, `make check-top` | The models against the block's STA at each corner, and the abstract against the pin table; the supply of two instances in a stock top |
| `make check-pin-table`, `make pin-table` | The committed abstract against the pin table; the table written again from the release 1.2 abstract, with the east pins on the outline's east edge |
| `make signoff` | The project's own checks and the views on the final layout, then the whole sign-off run into the build's `signoff` folder (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the two-instance supply check on the build's abstract and power |
| `make release` | The release bars of sign-off on a build that has passed `make signoff` |
| `make pin-report`, `make clock-report` | Pins, outline and supply pins; clock insertion and skew at SS, TT and FF, each SRAM clock pin against release 1.1, and the SRAM gates' gating checks |

Build output goes to `build/` (or `BUILD=`), which is never committed. `THREADS` (default
8) is part of every stage's inputs, so results repeat at a fixed thread count.

## Documents

- `doc/interface.rst`: Mindelo-ROIA interface, the specification at the ports and registers
- `doc/plan.rst`: Mindelo-ROIA plan, units, pipeline, memories, clocks, power intent, sizing
- `doc/constraints.rst`: timing constraints and budgets
- `doc/flow.rst`: floorplan and flow
- `doc/integration.rst`: integration notes for the NPU top
- `doc/design_review.rst`: review of the plan
- `tb/README.rst`: the testbench runs, the RTL checks and the mutants
- `runs/`: run records
