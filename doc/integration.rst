Mindelo-ROIA integration
========================

Mindelo-ROIA (block and top module ``roia``) is the ROI-align crop resampler of the
detection NPU. It is one flat ASAP7 block at 1.0 GHz with ten SRAM macros. The NPU top
places two instances, one per detection cluster, from the hand-off views that ``make views``
writes (GDS, abstract LEF, netlist, SPEF, SDC, and an early and a late Liberty model at SS,
TT and FF). These are the views of release 1.2, whose layout gates each SRAM macro's clock
with its own chip enable. The ports, pins, outline and supply pins are those of release 1.1;
the timing models are new, measured on the release 1.2 layout. Layout figures below that
name an earlier release are that release's.

The layout figures here belong to the release 1.0 layout, built by ``make signoff`` from a clean
checkout of commit 8011aa8 and signed off there (SIGNOFF PASS). They were first measured on
an earlier build of the same RTL and flow (build flow2), whose final DEF and netlist are
byte-identical to the release build's, and ``make pin-report``, ``make clock-report`` and
the power ratio script gave the same figures on the release build. Each table names the
script or check that made its figures, and the last section says how to make them again. Figures that rest on the SRAMs'
typical-only models are marked as estimates.

Outline and orientation
-----------------------

``scripts/pin_report.tcl`` read the outline, the pins and the supply pins in this and the
next three sections from the final database.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die)
     - 165.564 x 105.84 um, 17,523.3 um2
   * - Origin
     - lower left corner of the outline (LEF ``FOREIGN roia 0 0``)
   * - Core
     - (2.16, 2.16) to (163.404, 103.68) um, a margin of 2.16 um on each side
   * - Pin layers
     - M4 on the west and east edges, M5 on the south edge, none on the north edge
   * - Supply pins
     - M9 only

The block may be placed in R0, MX, MY or R180. A quarter turn is not allowed, because the
west and east pins would then lie on M4 along the north and south edges, parallel to the
edge, and the M9 supply pins would run across the M9 direction. The origin steps below (the
script's ``GRID`` lines) put every signal pin on the platform's routing track and the block
on the 0.054 x 0.27 um site grid, with tracks and rows counted from the top's origin, as
``make_tracks`` of the ASAP7 platform lays them.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Feature and descriptor pins
     - Crop pins
     - APB, clocks, resets, scan
     - Origin x (um)
     - Origin y (um)
   * - R0
     - west
     - east
     - south
     - 0.432 n
     - 2.16 n
   * - MX
     - west
     - east
     - north
     - 0.432 n
     - 1.08 + 2.16 n
   * - MY
     - east
     - west
     - south
     - 0.108 + 0.432 n
     - 2.16 n
   * - R180
     - east
     - west
     - north
     - 0.108 + 0.432 n
     - 1.08 + 2.16 n

MY and R180 also mirror the order of the supply pins (see Supply). The top's Pad straps
must lie over the block's M8 straps, which R0 and MY place alike and MX and R180 mirror, so
both instances should be placed in the same one of these two groups at the same y origin
modulo 21.6 um. The block's timing and power do not depend on the orientation.

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle that touches the outline. The pins stand in
groups, and within a group they follow each other at 0.096 um, every second track of the pin
layer, with no gap. Positions are pin centres along the edge in R0, from the block's origin,
so west and east pins give y and south pins give x. The bits of a bus are interleaved with
each other and with the single pins of the same interface, so the position of each pin must
be taken from the abstract LEF or from the script's ``PIN`` lines.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Pins
     - From (um)
     - To (um)
   * - West, M4
     - ``feat_data[127:0]``, ``feat_valid``, ``feat_ready``
     - 130
     - 45.612
     - 57.996
   * -
     - ``desc_data[63:0]``, ``desc_valid``, ``desc_last``, ``desc_ready``
     - 67
     - 58.092
     - 64.428
   * - East, M4
     - ``crop_data[63:0]``, ``crop_valid``, ``crop_ready``, ``crop_last``
     - 67
     - 49.740
     - 56.076
   * - South, M5
     - ``apb_paddr[1:0]``, ``apb_pwdata[31:26]``, ``apb_pwdata[15:10]``
     - 14
     - 5.388
     - 6.636
   * -
     - ``apb_paddr[11:2]``, ``apb_pwdata[25:16]``, ``apb_pwdata[9:0]``, ``apb_prdata[31:0]``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``
     - 67
     - 44.172
     - 50.508
   * -
     - ``scan_in[7:0]``, in bit order
     - 8
     - 50.604
     - 51.276
   * -
     - ``scan_out[7:0]``, ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``scan_en``, interleaved
     - 13
     - 82.188
     - 83.340
   * - North
     - none
     -
     -
     -

The 14 APB inputs at the west end of the south edge are the byte-address bits and the
write-data bits that the register map ignores. They connect to nothing inside the block.

In release 1.2 the pin placer moved ``core_clk`` from 50.604 um, west of the scan inputs,
to 82.668 um among the scan outputs. The scan inputs moved one track west, and the scan
outputs, ``apb_clk``, ``core_rst_n`` and ``scan_en`` changed places within their group
(20 pins in all). Every other pin is where it was in release 1.1.

Keep-outs and routing over the block
------------------------------------

The top places nothing inside the outline and routes no signal over it on M1 to M8. The
layers hold the following (the script's ``LAYER`` lines):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Inside the block
     - Top over the block
   * - M1 to M7
     - alternating, M1 vertical
     - signals (routing ends at M7) and the lower supply grid
     - no
   * - M8
     - horizontal
     - supply straps, 1.6 um wide, 21.6 um pitch per net
     - no
   * - M9
     - vertical
     - the supply pins only
     - signals between the pins at the rule deck's spacing to them
   * - Pad
     - horizontal
     - nothing
     - supply straps over the block's M8 straps, joined to the pins by V9 (see Supply)

The block keeps its own cells 2.16 um inside the outline and needs no halo for them. The
west pins take every second M4 track over 18.8 um, so the top should keep its cells and
placement blockages clear of the area just outside the pin groups to let its routes fan
out.

Supply
------

The supply pins are eight VDD and eight VSS straps on M9, each 1.6 um wide, from y = 2.151
to 103.689 um. Their left edges from the block's origin (the script's ``SUPPLY`` lines) are:

.. list-table::
   :header-rows: 1

   * - Orientation
     - VSS (um)
     - VDD (um)
   * - R0, MX
     - 6.760 + 21.6 k
     - 9.960 + 21.6 k
   * - MY, R180
     - 6.004 + 21.6 k
     - 2.804 + 21.6 k

with k from 0 to 7. Inside, M9 feeds the M8 straps and they the grid down to the M1 and M2
rails and the SRAMs' M4 supply pins.

The top joins the supply pins from Pad and not from M9. ``pdngen`` stops a top's M9
straps 2 um short of an instance's pins, and the pins end 2.151 um inside the outline, so a
grid on M8 and M9 alone leaves them unconnected (PSM-0039). A trial with the pins drawn to
the outline gave the same gap at the outline (``runs/views.rst``). The top's core grid
(``define_pdn_grid -pins Pad``) therefore has M8 and M9 straps 1.6 um wide at a 21.6 um pitch
per net, and Pad straps 2.0 um wide and 2.0 um apart at the same pitch, which cross the
block. A macro grid on the block holds only the connection::

    define_pdn_grid -name block -macro -cells roia -voltage_domains CORE
    add_pdn_connect -grid block -layers {M9 Pad}

``pdngen`` then places a V9 array wherever a Pad strap crosses a pin of its own net. The
Pad straps should lie over the block's M8 straps, so that each V9 array sits on the V8
stack below it. In R0 and MY the block's VSS and VDD M8 straps are centred 7.56 um and
10.76 um above its origin, every 21.6 um, and MX and R180 mirror them in y. With the top's
core starting at y = 2.16 um, instances in R0 or MY at y = 21.6 um take a Pad offset of
5.0 um starting with VSS, and instances in MX or R180 at y = 22.68 um take 7.2 um starting
with VDD.

``make check-top`` builds this top on the committed LEF with ``u_roia_0`` in R0 at
(21.6, 21.6) um and ``u_roia_1`` in MY at (208.764, 21.6) um, checks both nets with
``check_power_grid`` and reads each instance's terminal voltage from ``analyze_power_grid``
at the full-load power of 46.01 mW per instance (SS, 0.63 V, estimate). The placements
below were also tried, each passing ``check_power_grid`` on both nets.

.. list-table::
   :header-rows: 1

   * - Orientations
     - Space between the instances
     - VDD drop
     - VSS drop
   * - R0 and MY, at 46.01 mW (release 1.2)
     - 21.6 um
     - 1.75 mV (0.28%)
     - 4.16 mV (0.66%)
   * - R0 and MY, at 51.11 mW (release 1.1)
     - 0, 21.6 and 43.2 um
     - 1.95 mV (0.31%)
     - 4.62 mV (0.73%)
   * - R0 and R0, at 51.11 mW
     - 21.6 um
     - 1.95 mV (0.31%)
     - 4.62 mV (0.73%)
   * - MX and R180, at 51.11 mW
     - 21.6 um
     - 2.09 mV (0.33%)
     - 4.47 mV (0.71%)
   * - Share left to the top
     -
     - 5.1 mV (0.81%)
     - 5.7 mV (0.91%)

An R0 and an R180 instance in one top cannot both have their M8 straps under the Pad
straps, and the R180 instance then read 1.12% on VSS, over the share. Both instances give
the same figure, and the space between them does not change it, because PSM draws each
instance's current through one node tied to the middle of every supply pin and takes
every Pad strap as an ideal source. The figure is the drop through V9 and along M9 from the
nearest Pad strap to the middle of the pin. In the block the current leaves M9 at every M8
strap, so the figure overstates the drop into the pins. The drop from the package down to
the Pad straps is not in it and must be added in the NPU top's own analysis. The kit gives
Pad and V9 no resistance, so Pad is taken as equal to M9 and V9 as equal to V8, beside the
extraction rules' values for M8 and M9. The platform's KLayout layer map contains V9
(95/0) but no Pad layer, so a top that streams out its Pad straps must add Pad to its GDS
layer map.

The static supply drop inside the block is 1.194% (7.52 mV at 0.63 V) on VDD and 1.093%
(6.89 mV) on VSS, against the limit of 2% per rail. That uses 60% and 55% of the limit.
Sign-off's ``ir`` check took the full-load power at SS and each M9 pin as an ideal source
along its whole length, so the top's own drop up to the pins adds to these figures. To keep
2% at the cells, the top's drop at the pins must stay under 0.81% (5.1 mV) on VDD and 0.91%
(5.7 mV) on VSS. The drop rests on the SRAM power, so it is an estimate.

Clocks
------

``core_clk`` (1.0 GHz) and ``apb_clk`` (100 MHz) are asynchronous to each other. The block
holds the whole tree of each, from its clock pin. The insertion delay below counts from the block's clock
pin to each register clock pin. ``scripts/clock_report.tcl`` measured it on ``final.odb``
with ``final.spef``, in one OpenROAD session per corner, as sign-off does. A
session reads the corner's Liberty of all three Vt flavours (the SRAMs' typical view at every
corner) and the functional SDC with the tree marked as built, so that the clocks are
propagated and each clock pin is driven by ``BUFx2_ASAP7_75t_R``. Each pin's latency is taken
midway between its early and late arrival, which takes out the SDC's 5% derates. Skew is the
largest less the smallest latency of the clock's flops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``core_clk``
     - 3,622 flops
     - SS
     - 273.7
     - 292.1
     - 319.9
     - 46.2
   * -
     -
     - TT
     - 198.0
     - 212.7
     - 233.2
     - 35.1
   * -
     -
     - FF
     - 155.8
     - 168.1
     - 184.8
     - 28.9
   * - ``core_clk``
     - 10 SRAMs, estimate
     - SS
     - 139.6
     - 178.6
     - 202.2
     - 62.6
   * -
     -
     - TT
     - 98.2
     - 128.1
     - 146.3
     - 48.1
   * -
     -
     - FF
     - 75.2
     - 99.7
     - 114.8
     - 39.7
   * - ``apb_clk``
     - 249 flops
     - SS
     - 202.3
     - 211.3
     - 213.0
     - 10.7
   * -
     -
     - TT
     - 144.5
     - 151.0
     - 152.6
     - 8.1
   * -
     -
     - FF
     - 112.9
     - 117.8
     - 119.4
     - 6.5

The SRAM clock pins are clocked ahead of the flops on purpose, so that their inputs need no
hold buffers. The mean flop latencies equal sign-off's clock arrivals at each corner
(``clock_arrival_*`` figures of the ``clocks`` check). The worst clock-pin slew at TT is
25.8 ps (sign-off ``clocks``, limit 60 ps).

Port budgets
------------

The budgets are the specification's, derived in Mindelo-ROIA timing constraints, section
Port budgets, and held by sign-off's ``sdc`` check. Every port budget counts from the mean
clock arrival at the block's registers (the Mean column above), not from the clock pin. Minimum delays are 0 ps on all ports. The block was
timed with ``BUFx2_ASAP7_75t_R`` driving each input, clocks and resets included, and with
5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Ports
     - Budget in and out (ps)
   * - Feature stream
     - ``core_clk``
     - ``feat_valid``, ``feat_data``, ``feat_ready``
     - 500
   * - Descriptor stream
     - ``core_clk``
     - ``desc_valid``, ``desc_data``, ``desc_last``, ``desc_ready``
     - 450
   * - Crop stream
     - ``core_clk``
     - ``crop_ready``, ``crop_valid``, ``crop_data``, ``crop_last``
     - 400
   * - APB
     - ``apb_clk``
     - ``apb_p*``
     - 4,000
   * - Scan chains 0 to 6, functional mode
     - ``core_clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 500
   * - Scan chain 7, functional mode
     - ``apb_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 4,000

The top must meet its side of each budget:

- An input must reach the pin at most the budget after the mean clock arrival, counting the
  top's launching register, logic and wire.
- An input must not change before the mean clock arrival. The block's input hold margin is
  only about 10 ps at FF.
- A top register that captures an output has the budget for the wire, the logic and its
  setup, and must need no hold time after the mean clock arrival.
- Each input is driven at least as strongly as ``BUFx2_ASAP7_75t_R``, and each output sees
  no more than 5 fF, or the top times the port with the hand-off Liberty models.

The simplest way to meet the first three is to balance the top's interface registers to the
block's mean arrival at each corner. The margins that the block leaves inside the budgets,
from ``scripts/clock_report.tcl`` (setup at SS, hold at FF, where each is least):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - Feature stream
     - 28.1
     - 10.1
     - 170.0
     - 83.7
   * - Descriptor stream
     - 129.1
     - 12.1
     - 199.4
     - 61.7
   * - Crop stream
     - 33.8
     - 19.9
     - 177.3
     - 56.0
   * - APB
     - 5,283.6
     - 10.6
     - 5,766.7
     - 54.8
   * - Scan chains 0 to 6
     - 261.6
     - 10.7
     - 188.0
     - 83.3
   * - Scan chain 7
     - 5,811.9
     - 17.0
     - 5,776.8
     - 80.3

These use the flow's ``final.spef``. Sign-off extracts parasitics afresh and reports a
worst hold slack of +8.2 ps at SS, on ``scan_in[6]``.

The reset pins have no budget. Each is bounded to 1,000 ps from the pin to the first stage
of its synchronizers, inside the block.

Timing models
-------------

Each corner has two Liberty models of the block, cell ``roia``: the early model
(``views/roia_SS_early.lib``, library ``roia_SS_early``) and the late model
(``views/roia_SS_late.lib``), and likewise for TT and FF. OpenSTA reads them as a pair::

    read_liberty -corner SS -min views/roia_SS_early.lib
    read_liberty -corner SS -max views/roia_SS_late.lib

``flow/views.tcl`` measures them on the final layout with extracted parasitics, the
functional SDC view and its 5% derates (10% on the SRAMs), one corner a session. The
late model holds the late clock-to-output arc of every output, the early model the early
one, each as a table over eight loads from 1.44 to 92.16 fF that includes the budgets'
5 fF. Both models hold the setup and hold requirement of every data input against the
clock of its budget, for a rising and a falling input, and the smallest early and largest
late clock arrival at the registers as clock-tree-path arcs on ``core_clk`` and
``apb_clk``. VDD and VSS are ``pg_pin``\ s, with a voltage map of 0.63, 0.70 and 0.77 V at
SS, TT and FF.

The top reads the models as follows:

- The OCV is inside the arcs, so the top derates its own cells and wires but not the
  block: after its own ``set_timing_derate``, it sets ``-cell_delay`` to 1.0, early and late,
  on ``[get_lib_cells */roia]``.
- Clock-to-output counts from the clock pin with no driving cell, so the top's tree arrival
  at the pin is added once. The clock pins carry their load (8.87 fF on ``core_clk`` at
  SS).
- The setup and hold requirements count from the port's first load pin, so the top's
  driver and wire up to the pin are added by the top. They are scalars measured with the
  input slew of ``BUFx2_ASAP7_75t_R``, and each carries 2 ps for the difference between the
  driver's delay into the lumped pin capacitance and into the block's extracted port net.
- Output pins carry no capacitance, because the arcs already count the block's side of the
  net and OpenSTA adds a driving pin's capacitance to the load.
- The reset pins get the setup and hold of their synchronizers' first stage in their own
  clock domain. The SDC's 1,000 ps maximum delay and the hold false path from the reset pins
  have no place in Liberty, so the top keeps its own constraint on them.
- ``scan_en`` (held at 0) and the 14 APB inputs that the register map ignores have no arcs.

``make check-views`` times every port at each corner twice under the same port conditions,
taken from the functional SDC view alone (its clocks, uncertainty, input drivers, 5 fF
loads and case analysis, with zero external delay against each budget's clock): once on the
block (netlist, extracted parasitics, derates) and once on a one-instance wrapper of the two
models. A model slack above the block's fails, and so does one more than 10 ps below it. In
the run recorded in ``runs/views.rst`` all 1,396 slacks of each corner passed, the outputs
within 0.001 ps and the inputs at most 1.93 ps pessimistic on setup and 3.09 ps on hold.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in both clock domains, and the logic behind it resets synchronously,
so both clocks must run while a reset is low. Each pin must stay low for at least 50 ns
(five ``apb_clk`` cycles). A domain enters reset at the second or third rising edge of its
clock after the pin falls and leaves it at the second or third edge after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Outputs while it acts
   * - ``core_rst_n`` alone
     - Discards the window, the box queue, every crop in flight and both batch buffers, a
       partly sent batch included, and clears the core's counters and status. The registers
       keep their values, and ``feat_ready`` stays low until the configuration has reached
       the core again.
     - ``feat_ready``, ``desc_ready`` and ``crop_valid`` low
   * - ``apb_rst_n`` alone
     - Returns every register to its reset value and loses a flush request that the core
       has not yet taken. The reset values then go to the core as a new configuration. The
       streams keep running.
     - ``apb_pready`` low
   * - Both
     - Return the block to its state after power-up.
     - all of the above

A transfer completed in the one or two clock edges between the pin falling and the logic
entering reset is taken by the block and then lost. The complete behaviour is given in
Mindelo-ROIA interface, section Resets.

Scan
----

Every flop is a scan flop on one of eight chains, stitched after synthesis. In the scan shift
mode both clocks run at 100 MHz and ``scan_en`` is 1, so every flop shifts and every clock
gate is open. In functional operation ``scan_en`` must be 0. The ASAP7 scan flop has only an
inverted output, so a chain of odd length delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In and out
     - Flops
     - Inverts
   * - 0, 1, 3, 5
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 517 each
     - yes
   * - 2, 4, 6
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 518 each
     - no
   * - 7
     - ``apb_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 249
     - yes

The lengths are those of the scan stage, and ``scripts/scan_shift.sh`` shifted all eight
chains of ``final.v`` in the closure run. In the shift mode each
scan pin has a budget of 4,000 ps in and out against its chain's clock. Sign-off timed the
mode at setup +779 ps and hold +8.2 ps at SS.

``scan_en`` is held constant in both timed modes, so its changes are not timed. It reaches
the 3,886 SE pins (3,871 flops and 15 clock gates) at most 1,544 ps after it switches at SS,
1,107 ps at TT and 866 ps at FF, with the 5% late derate (``scripts/clock_report.tcl``).
The top must switch it at least that long, plus the scan flop's setup time, before the next
rising edge of either clock, or while both clocks are stopped.

Registers
---------

Each instance has an APB port of its own with a 12-bit byte address. The register map, the
transfer rules and the first access after ``apb_rst_n`` are given in Mindelo-ROIA interface,
section Registers.

Power
-----

Power at SS with extracted parasitics on the release 1.2 layout, from
``scripts/power_ratio.sh`` (run record Release 1.2 closure). The SRAM figures rest on the
macros' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run
     - Standard cells (mW)
     - SRAM dynamic (mW)
     - SRAM leakage (mW)
     - Block (mW)
     - Block share of full load
     - Target
   * - Full load
     - ``test=workload``
     - 11.51
     - 21.70
     - 1.29
     - 34.50
     -
     -
   * - Quarter load
     - ``test=quarter``
     - 3.95
     - 5.91
     - 1.29
     - 11.15
     - 32.32% (standard cells alone 34.35%)
     - at most 40%
   * - Idle
     - ``test=idle``
     - 1.03
     - 0.00
     - 1.29
     - 2.32
     - 6.72% (standard cells alone 8.93%)
     - at most 15%

Each SRAM's clock is gated by its own chip enable, so an idle instance draws about 2.3 mW,
against about 29 mW in release 1.1. Sign-off's ``power`` check gives 46.0 mW for the whole
block at full load (51.1 mW in release 1.1), 34.5 mW of it in the SRAMs (estimate). Two
instances at full load take about 92 mW at SS (estimate).

Making the figures again
------------------------

On the release build, with its build folder in ``BUILD``, the figures come from the
commands below. The clock report needs one session for each corner::

    ODB=$BUILD/results/final.odb openroad -no_init -exit scripts/pin_report.tcl

    for corner in SS TT FF; do
      PLATFORM_DIR=$FLOW_HOME/platforms/asap7 ODB=$BUILD/results/final.odb \
        SPEF=$BUILD/results/final.spef SDC=constraints/roia_func.sdc CORNER=$corner \
        THREADS=1 openroad -no_init -exit scripts/clock_report.tcl
    done

    make BUILD=$BUILD signoff

.. list-table::
   :header-rows: 1

   * - Figures
     - Made by
   * - Outline, pins, supply pins, layers, origin steps
     - ``scripts/pin_report.tcl`` (lines ``OUTLINE``, ``PIN``, ``PORT``, ``SUPPLY``,
       ``LAYER``, ``GRID``)
   * - Insertion delay and skew, port margins, ``scan_en`` delay
     - ``scripts/clock_report.tcl`` (lines ``CLOCK``, ``PORTS``, ``SCAN_EN``)
   * - Slack, clock arrival and slew, SRAM power, supply drop
     - the sign-off run of ``make signoff`` (figures and items in its ``report.json``)
   * - Timing models against the block
     - ``make check-views`` (``check_views_*.log`` in the build's log folder)
   * - Supply joins and drop at the pins of a two-instance top
     - ``make check-top``
   * - Standard-cell power and ratios, scan shift
     - ``make own-checks``, which ``make signoff`` runs first
   * - Chain lengths
     - the scan stage's report, ``reports/4_scan.txt`` in the build folder
