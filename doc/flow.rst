Mindelo-ROIA implementation flow
================================

Mindelo-ROIA is one flat ASAP7 block with ten SRAM macros: eight ``fakeram7_256x32``
window banks (8.36 x 42.0 um) and two ``fakeram_256x64`` batch buffers (16.72 x 42.0 um).
Data flows west to east, so the floorplan puts the feature and descriptor pins on the
west edge, the banks in a spine a little west of centre, and the batch buffers against
the east edge next to the crop pins. Synthesis runs in ORFS. Floorplan, power grid, scan
and placement are our own OpenROAD scripts in ``flow/``, driven by the ``Makefile``.

Floorplan
---------

Outline
~~~~~~~

The die is a 1.6:1 rectangle with the long side west to east, at the die area fixed at
RTL freeze (the specification's 17,523.0 to 17,523.3 um2). The core sits inside it at
2.16 um margins and holds the standard cells and macros of the synthesized netlist at
about 53% utilization. The figures below come from ``make synth`` of the complete RTL at
``LANE_CHANNELS`` 4.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die, width on a 0.108 um grid and height on a 0.006 um grid, nearest 1.6:1 within
       17,523.15 +-0.15 um2
     - 167.508 x 104.61 um
   * - Die area and aspect ratio
     - 17,523.01 um2, 1.601
   * - Core width, 167.508 - 2 x 2.16
     - 163.188 um
   * - Core height, 47 x 2.16
     - 101.52 um
   * - Core margins
     - 2.16 um west, east and south, 0.93 um north
   * - Standard cells (synthesis)
     - 4,458.5 um2
   * - Macros, 8 x 8.36 x 42.0 + 2 x 16.72 x 42.0
     - 4,213.4 um2
   * - Utilization, (4,458.5 + 4,213.4) / (163.188 x 101.52)
     - 52.35%

The die's grids let the NPU top place the block on the site grid with every pin on its
track in each orientation (Mindelo-ROIA integration, section Outline and orientation). A
width on the two-site grid and a height on 0.006 um, the step that the 0.27 um rows and
the 0.048 um M4 pitch leave between them, are enough. The core height is a multiple of
2.16 um because the bank rows stand flush with both the north and the south core edge. A
bank's M4 pins sit on the M4 tracks only when its origin is on that pitch, and the rows
are 0.27 um high, so both core edges must lie on a multiple of 2.16 um. The largest such
height under the die leaves 0.93 um at the north edge, which carries no pins.

The outline is fixed at RTL freeze. ``make outline`` derives it again from the
synthesized netlist and writes ``flow/outline.tcl``, which is committed. The floorplan
check holds the die to 1.6 +-0.02 and to the committed outline, and fails once the
netlist has moved the utilization by more than a point.

Macro placement
~~~~~~~~~~~~~~~

The window banks form a spine of two rows. The four banks of row parity 0 (bank index
0 to 3) stand flush with the north core edge and the four of parity 1 (4 to 7) flush with
the south edge, in column order from west to east. In each row the banks face each other
in pairs across a pin channel: the west bank of a pair is mirrored (MY) so that its pins
face east, and the east bank is unrotated with its pins facing west. The two pairs of a
row stand back to back. The channel is 14.04 um wide, the first multiple of two sites
above 14 um, so the rows inside it keep about 10 um between the halos and get their taps.
The spine is 4 x 8.36 + 2 x 14.04 = 61.52 um wide.

The spine stands where west and east logic get the same density. Flat synthesis names
only registers, SRAMs and clock gates after their unit, so every other gate is counted
to the unit of the first register whose input cone holds it. The west units (loader,
box queue, stepper, APB registers and the reset synchronizers) come to 1,145.5 um2
with the top-level cells, the east units (lanes, bin average, packer) to 2,770.5 um2, and
the gather in the band between the bank rows to 542.5 um2. The west thus gets 29.3% of
the free area outside the spine, (163.188 - 61.52) x 101.52 - 2 x 16.72 x 42.0 =
8,916.9 um2, which is 25.704 um of width. The band between the bank rows is
101.52 - 2 x 42.0 = 17.52 um high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_window_banks`` bank 0, 4
     - MY
     - (27.864, 61.680), (27.864, 2.160)
   * - bank 1, 5
     - R0
     - (50.264, 61.680), (50.264, 2.160)
   * - bank 2, 6
     - MY
     - (58.624, 61.680), (58.624, 2.160)
   * - bank 3, 7
     - R0
     - (81.024, 61.680), (81.024, 2.160)
   * - ``u_packer`` buffer 0, 1
     - R0
     - (148.628, 61.680), (148.628, 2.160)

The batch buffers stand flush with the east core edge, buffer 0 in the north-east corner
and buffer 1 in the south-east corner, with their pins facing west. The crop pins use the
gap between them. ``place_macro`` puts each macro on the manufacturing grid and its pins
on track. The script finds the banks by master and takes the bank index from the
instance name, so the placement follows the RTL's bank numbering.

Every SRAM has a 2 um halo, and the tap cell step cuts the rows within 2 um of it. A
soft placement blockage covers each pin channel between the halos. Global placement
then leaves the channels free, while legalization can still put repair and hold buffers
next to the pins.

Pins
~~~~

Every signal pin is placed from the pin table, ``constraints/roia_pins.txt``, which gives
each port its edge, layer and pin shape (centre, width and height). The NPU top routes to
these positions, so they no longer follow the netlist. The table was generated once by
``scripts/pin_table.py`` (``make pin-table``) from the abstract of release 1.2, with the
east pins moved onto the east edge of the outline, and
``flow/floorplan.tcl`` places each port with ``place_pin`` from its row. The stage stops
on a port without a row or a row without a port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``desc_*`` (upper part), ``feat_*`` (lower part)
     - west
     - M4
   * - ``crop_*``, between the batch buffers' halos
     - east
     - M4
   * - ``apb_*``, then the clocks, resets and ``scan_*``
     - south
     - M5
   * - none
     - north
     -

Signals route on M2 to M7, with clocks on M4 to M7.

The floorplan check compares every pin of the placed and of the final database with its
row, and ``make check-views`` (``make check-pin-table`` for the committed abstract)
compares the abstract's pins with the table. A change that truly needs a new pin or a
moved one is made by editing the table in a commit of its own, reviewed with the NPU
top's routing, and the integration notes list the move. The flow and the abstract then
follow the table.

Power grid
~~~~~~~~~~

The block's supply pins are the M9 straps. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - stripes
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - straps
   * - M9
     - vertical
     - 1.6
     - 21.6
     - straps and block pins
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 2.16
     - macro grid onto the M4 supply pins, joined to M6

The default via arrays between M6 and M7 and between M8 and M9 break the rule deck's
cut spacing, so those connections use cut pitches of 0.078 um and 0.114 um.

Flow
----

Each stage reads the previous stage's result from ``build/flow/results`` and writes its
own, with a report in ``build/flow/reports`` and a log in ``build/flow/logs``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
     - Work
   * - ``synth``
     - ORFS, ``flow/config.mk``
     - ``1_synth.v``
     - Yosys at the slow corner, LVT first, no adder map, no ABC inside ``synth``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - outline, rows, tracks, SRAMs, halos, blockages, pins, taps
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - power grid, supply connectivity
   * - ``scan``
     - ``flow/scan.tcl``
     - ``4_scan.odb``, ``4_scan_chains.txt``
     - scan flops, global placement for the order, eight chains
   * - ``place``
     - ``flow/place.tcl``
     - ``5_place.odb``, ``5_place.v``
     - timing-driven placement, port buffers, repair, legalization

``make`` builds to placement. Every stage is a file target behind a stamp in
``build/flow/stamps`` that holds the hash of its inputs (scripts, settings, SDC, RTL,
the previous result) and of its make settings. The stamp is rewritten only when that
hash changes, so a stage reruns for new content and never for a new date alone.
``THREADS`` (default 8) is part of the hash, and a run with the same inputs and threads
gives the same databases.

Synthesis maps every flop to ``DFFHQN``, since ``DFFHQx4`` has no scan twin and is kept
out on make's command line (the platform sets its own list of cells not to use). The
clock gates of the RTL are instantiated cells and stay as they are. ``LANE_CHANNELS``
can be given to ``make``, and ``make synth-trial`` synthesizes at 2 into
``build/flow/lanes2``. At 4 the netlist has 34,937 cells, at 2 it has 26,855 (cell
counts of each synthesis's statistics, macros included), so 4 stays, being nearer the
planned 50,000.

Global placement aims at a density of 0.65. With the scan flops in, cells and taps take
58% of the area that macros, halos and channel blockages leave free, so the target leaves
room for the repair buffers of this and the later stages.

The stages read the slow corner's Liberty of all three Vt flavours and the functional
SDC, and stop if the SDC names an object that does not exist. Sign-off holds
``scan_en`` at a constant in both modes. The flow lifts that case analysis and gives
``scan_en`` an input delay with its setup paths cut, so that repair builds a buffer tree
for it and the shift paths can later get hold repair.

The scan stage rebuilds every ``DFFHQN`` as the ``SDFH`` of the same drive and Vt by
odb, since ORFS's ``scan_replace`` crashes on ASAP7, and ties SE to ``scan_en``. The
clock domain of each flop is read from the timer before the swap. After a global
placement the flops of each domain are ordered as a serpentine over horizontal bands of
about 5 um. The ``core_clk`` order is cut into chains 0 to 6 of equal length, and the
``apb_clk`` flops form chain 7. No chain ends on a synchronizer's first stage (``stage1``
of ``roia_sync_bit``, ``stage1_n`` of ``roia_reset_sync``), whose output would otherwise
reach ``scan_out`` straight from a possibly metastable flop. The scan flops have only
QN, so each chain inverts at every flop. The stitched scan outputs replace the RTL's
tie-low cells.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the register tree with BUFx12 and BUFx8 (LVT) on fitted wire
parasitics, then hangs the SRAM clocks on it. The macro inputs need about 50 ps of hold,
so the macros are clocked ahead of the registers: in release 1.1 each macro pin arrived
140 to 202 ps at SS against a register mean of 292 ps (final layout). A macro at the
register mean would cost thousands of hold buffers at its address and write-data pins,
and the read path (macro clock to read data, crossbar, zero forcing, corner registers)
lives on that lead.

Each SRAM's clock is a branch of its own: a net of the ungated tree (the tap), the
macro's gate, and a BUFx12 beside the macro's clock pin. The tree builder would balance
the gates against the registers behind the other gates, so the stage takes the SRAM
gates' clock pins off the tree for the build. Afterwards each gate is placed beside its
tap's driver and hooked to the tap, so that the long wire hangs on the gate's output and
not on the tree, and the BUFx12 drives the pin's 25 fF, which an ICGx2 alone would slow to
about 100 ps at TT. The gate takes the place of release 1.1's buffer at the tap, because
the tree has no net early enough to add the gate's delay to that buffer's for the
earliest banks.

Each branch must give its pin the latency it had in release 1.1 at both corners, within
10 ps. The tree stage works on placement parasitics, and these were fitted to the
routed extraction (run record of release 1.3's closure). Clock wires are estimated at
22.0 ohm and 0.131 fF per um, the extracted values of release 1.2's clock wires, where
M5's 0.172 fF/um had put the pins 19 to 42 ps late. The gates' long wires get the
non-default rule of the core clock's root (double spacing), so that their coupling
does not depend on the route the router finds, and they are estimated at 20.2 ohm and
0.101 fF per um, their extracted values with that rule. With these, the tree still
reads every tap 7.5 ps late at SS and 3.5 ps at FF, so each pin aims at its routed
release 1.1 latency plus that amount.

The stage hooks each gate first to the nearest tap early enough by a guessed branch
delay. It then fits the branch delay at each corner as a straight line in the distance
from the tap's driver to the pin buffer, and moves each branch more than 4 ps off its
aim to the tap within 150 um that the line puts nearest, for up to four rounds. What
the taps leave is taken up by sizes: the pin buffer from BUFx4f to BUFx24, then the
gate from ICGx1 to ICGx5, keeping the pin's slew at SS under 60 ps.

The ECO stage measures each macro pin on the extracted parasitics against its routed
release 1.1 latency (``flow/sram_clocks.tcl``) and gives each pin buffer that leaves its
pin more than 3 ps off at SS or FF the size that comes nearest. The gate is resized too
only when no buffer brings the pin within 5 ps, since the gate's clock input hangs on a
net of the register tree, which is then routed again. Because routing a branch again
changes its latency, the stage extracts the layout after its routing, measures every
pin again and trims the ones more than 5 ps off once more, for three rounds at most,
printing every pin's latency after each round.

On the release 1.3 layout (SS, extracted parasitics, midway between early and late) the
taps arrive 64 to 116 ps after the clock pin, each gate with its wire takes 26 to 74 ps
and each pin buffer with its short wire 37 to 70 ps, so the macro pins arrive 140 to
207 ps after the edge, 72 to 140 ps ahead of the registers' mean of 280 ps. Every pin is
within 4.9 ps of its release 1.1 latency at SS and FF.

``make clock-report`` gives each macro pin's latency and slew of the final layout against
release 1.1 (``runs/clock_macros_1.1.txt``, written by the same report), and the gating
check at each SRAM gate's enable. The trials that led here are in the run records of
the closures of releases 1.2 and 1.3.

Repair margins
~~~~~~~~~~~~~~

The tree, route and ECO stages repair setup and hold to 10 ps (``setup_margin`` and
``hold_margin``). The margins cover what sign-off sees and the flow does not. On the
release 1.2 layout, timing the same endpoints both ways, the two figures parted in two
places, and nowhere else: parasitics (the same SPEF), derates, case analysis on
``scan_en`` and the choice of the functional or shift SDC each made 0.0 ps.

* Port budgets. Each port's delay counts from the register nearest the clock's mean
  arrival, which the SDC picks when it is read. The stages read it before the
  parasitics, so the pick was made on latencies without wires, and the chosen register
  (``u_stepper.box_step_y[0]``) stood 4.7 ps (SS) and 2.4 ps (FF) later than the
  extracted mean. Every input hold and output setup path read that much better in the
  flow than at sign-off, 4.6 and 2.2 ps on the worst hold paths (``scan_in`` to a scan
  input). Since release 1.3 the route, ECO and final stages read the SDC again after
  the parasitics, as sign-off does, which brought the two to 0.0 ps on all 8,349 hold
  endpoints in that comparison.
* Two corners in one session. The flow loads SS and FF together, and for the XNOR2,
  XOR2 and HAxp5 RVT cells the FF arcs do not match the SS cells' (STA-1111), so the FF
  corner takes slower delays on them. 58 register-to-register hold endpoints read 0.5
  to 5.8 ps better at FF in the flow (the smallest sign-off slack among them was
  47.7 ps). Setup at FF reads worse in the flow, which is safe.

The hold margin therefore holds the 5.8 ps of FF optimism and leaves about 4 ps for what
the ECO's own routing changes after its repair. The setup margin has no known gap to
cover at SS and is kept for the ECO's routing alone. The release 1.3 figures of flow
against sign-off are in the run record of release 1.3.

Checks
~~~~~~

``make test`` runs, with ``-j`` in parallel where it can:

* ``signoff run signoff/roia.toml --only lock,design,bench``
* the flow to placement
* ``check-flow`` (``flow/check.tcl``) on the placed database: ``check_setup`` must be
  silent, ``check_placement`` clean, every macro fixed, inside the core, on the
  manufacturing grid and clear of the others, every supply pin on a net, and each supply
  net in one piece
* ``signoff run signoff/roia.toml --early`` on the placed database
* ``check-floorplan`` (``scripts/check_floorplan.tcl``), which holds the placed database
  to ``flow/settings.tcl`` and ``flow/outline.tcl``: utilization of the synthesized
  cells and macros within a point of 53%, the die equal to the outline and its aspect ratio
  within 0.02 of 1.6, no pin on the
  north edge, each pin on its own edge and layer and at the edge, layer and shape of its
  row in the pin table, every SRAM in its planned
  orientation and flush with its planned edge, a 2 um halo with no cell inside it, a soft
  blockage in each pin channel, eight scan chains traced from ``scan_in`` to
  ``scan_out`` through any buffers, each on its own clock and together holding every
  scan flop, and the signal routing layers, in the settings and in the database,
  within M1 to M7.

* ``check-pin-table``, the committed abstract against the pin table

CI (``.ci/run``) checks that the tools are present and runs ``make -k -j3 test``, so
that one failing check does not hide the others.
