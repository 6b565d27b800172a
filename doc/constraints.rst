Mindelo-ROIA timing constraints
===============================

Mindelo-ROIA is timed in two modes. The functional mode ``func``
(``constraints/roia_func.sdc``) runs ``core_clk`` at 1.0 GHz and ``apb_clk`` at
100 MHz, with ``scan_en`` held at 0. The scan shift mode ``shift``
(``constraints/roia_shift.sdc``) runs both clocks at 100 MHz with ``scan_en`` held
at 1. The flow reads the functional file. Sign-off reads both on the flat layout,
so the files name ports, clocks and library cells only, never a module's pins.
Times are in ps and loads in fF, the units of the ASAP7 Liberty.

Clocks and environment
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``core_clk``
     - 1000 ps
     - 10000 ps
     - 30 ps, 8 ps
   * - ``apb_clk``
     - ``apb_clk``
     - 10000 ps
     - 10000 ps
     - 30 ps, 8 ps

The two clocks are asynchronous in both modes. Every input, the clocks and resets
included, is driven by ``BUFx2_ASAP7_75t_R``, and every output drives 5 fF.
On-chip variation is a 5% derate, early and late, on all cell and net delays.
The SRAM macros (``fakeram7_256x32``, ``fakeram_256x64``) have only a typical view,
so their cell delays are derated by 10% instead. The derate is set on their library
cells, which covers every instance under any name that the layout gives it.

Usable period
-------------

At the SS corner a ``core_clk`` cycle leaves about 1000 - 30 (uncertainty) - 45
(setup of the scan flop ``SDFHx1_ASAP7_75t_L`` on D) = 925 ps for clock-to-output,
logic and wire. The 5% late derate takes another 5% of whatever the path holds, so a
register-to-register path may carry about 880 ps of SS delay before derating. The
setup figure is the library's value at the slews seen on the first synthesized
netlist (40 to 50 ps). The flop's output switches about 60 ps after its clock into a
light load.

Port budgets
------------

A port delay is the time that the logic outside the block takes, counted from the
mean arrival of the clock at the block's registers. The files ask
``at_mean_arrival`` from ``/opt/signoff/sdc.tcl`` for the clock and reference pin,
after the clocks, case analysis, loads, drivers and derates are set. Before the
clock tree is built this is the ideal clock edge. The flow must source the file
again once the tree exists, so that the budgets follow the tree. Every minimum delay
is 0.

The table gives the budgets and what they leave inside the block at SS. An input's
remainder is the period less the budget, the setup uncertainty and the capture
flop's setup. An output's remainder is the period less the budget and the setup
uncertainty, and it must hold the register's clock-to-output, one gate and the wire
to the pin. A capture register may sit up to 30 ps from the mean clock arrival, so
an input path should not count on its last 30 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Ports
     - Budget in and out
     - Left for an input
     - Left for an output
   * - Feature stream
     - ``core_clk``
     - ``feat_valid``, ``feat_data``, ``feat_ready``
     - 500 ps
     - 425 ps
     - 470 ps
   * - Descriptor stream
     - ``core_clk``
     - ``desc_valid``, ``desc_data``, ``desc_last``, ``desc_ready``
     - 450 ps
     - 475 ps
     - 520 ps
   * - Crop stream
     - ``core_clk``
     - ``crop_ready``, ``crop_valid``, ``crop_data``, ``crop_last``
     - 400 ps
     - 525 ps
     - 570 ps
   * - APB
     - ``apb_clk``
     - ``apb_p*``
     - 4000 ps
     - 5925 ps
     - 5970 ps
   * - Scan chains 0 to 6 (``func``)
     - ``core_clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 500 ps
     - 425 ps
     - 470 ps
   * - Scan chain 7 (``func``)
     - ``apb_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 4000 ps
     - 5925 ps
     - 5970 ps

The stream data inputs (``feat_data``, ``desc_data``, ``desc_last``) go straight into
port registers in the loader and the box queue, so they use a small part of their
remainder. The valid inputs, ANDed with ready, load those registers and advance the
beat count or the queue. With the derate and the 30 ps of register placement,
``feat_valid`` has about 375 ps for that logic and ``desc_valid`` about 420 ps.

``crop_ready`` is the one input that does more than load a register. It pops the
packer's three-entry output FIFO, whose head entry drives ``crop_data`` and
``crop_last``. A pop moves every entry down by one and decides which entry takes a
new word, so ``crop_ready`` reaches the enables of all three 65-bit entries and the
fill flags, about 200 flops. Its 525 ps, less the 5% derate and 30 ps of register
placement, leave about 470 ps for the input wire, the gate with the reset, the pop
decode and the buffer tree to those flops. The tree is the largest part, so the FIFO
should sit beside the crop pins at the east edge.

Every output comes from a register. ``crop_data``, ``crop_last``, ``apb_prdata`` and
``apb_pslverr`` are register outputs. The handshake outputs ``feat_ready``,
``desc_ready`` and ``crop_valid`` are a register ANDed with the inverted output of
the core reset synchronizer, and ``apb_pready`` likewise with the APB one. The
synchronizer's last stage is a register of the same clock, so these are ordinary
register-to-port paths of one gate and need no exception.

The scan pins have no use in ``func``. ``scan_in`` reaches only the scan inputs of
the first flops, and ``scan_out`` carries the last flop of each chain. They keep a
budget there, the feature stream's on ``core_clk`` and APB's on ``apb_clk``, so that
no port is left untimed.

Scan shift mode
---------------

In ``shift`` both clocks run at 10000 ps and ``scan_en`` is held at 1, so every flop
takes its scan input and every clock gate is open. Chains 0 to 6 run on
``core_clk`` and chain 7 on ``apb_clk``, and no chain crosses between the clocks.
The scan pins get 4000 ps each way against their chain's clock, which leaves about
5900 ps for the wire from a pin to its chain and back. Every functional port keeps
its ``func`` budget in ps, since the logic outside is the same, and is easily met at
the slower clocks.

Crossings
---------

Three handshakes cross between the clocks, each behind a two-flop synchronizer
(``roia_sync_bit``) on the request and on the acknowledge:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Data
   * - Configuration image
     - ``apb_clk`` to ``core_clk``
     - 33-bit hold register
   * - Flush event
     - ``apb_clk`` to ``core_clk``
     - none
   * - Counter and status snapshot
     - ``core_clk`` to ``apb_clk``
     - 134-bit hold register

The sender loads its hold register at the edge where it raises the request, and
changes it again only after the acknowledge has returned and fallen. The receiver
sees the request after its two synchronizer stages and copies the hold register at
the next edge, at least two of its own periods after the request arrived. Any bound
under two receiving periods therefore gives a settled copy. We bound every path
between the clocks, synchronizer inputs and hold register copies alike, to 1000 ps,
one ``core_clk`` period, with ``set_max_delay -ignore_clock_latency``, and cut hold,
which has no meaning between unrelated clocks. The bound is met by a short wire, and
it keeps a full ``core_clk`` period of margin in the faster direction. The shift
mode keeps the same bound, since the layout is the same.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the pins and feed only the
first stages of the reset synchronizers ``u_core_reset``, ``u_apb_reset``,
``u_apb_reset_in_core`` and ``u_core_reset_in_apb`` (``roia_reset_sync``). Each pin
gets a zero input delay on its own clock, which gives the timer a start point, and a
1000 ps bound from the pin to every first stage, again with
``set_max_delay -ignore_clock_latency`` and with hold cut. With that bound each first
stage takes a pin edge at the first or second rising edge of its clock after it, so
each domain enters and leaves reset at the second or third edge after the pin moves.

Exceptions
----------

Each line below stands in both files unless a mode is named. Each has its reason as
a comment right above it.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` (``func``)
     - Scan is off in functional operation, so each flop takes its functional input
       and each clock gate follows its own enable
   * - ``set_case_analysis 1`` on ``scan_en`` (``shift``)
     - Every flop shifts and every clock gate is open
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the reset pins
     - Asynchronous pins into two-flop synchronizers, bounded to one ``core_clk``
       period so that the reset edges stay as designed
   * - ``set_false_path -hold`` from the reset pins
     - Hold has no meaning against an asynchronous pin
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``core_clk`` and
       ``apb_clk``, both directions
     - Handshake crossings whose data is copied two receiving periods or more after
       the request, bounded to one ``core_clk`` period
   * - ``set_false_path -hold`` between ``core_clk`` and ``apb_clk``, both directions
     - Hold has no meaning between unrelated clocks

There are no clock groups, no full false paths and no multicycle paths.

Checking
--------

``signoff run signoff/roia.toml --early NETLIST`` reads both files on a synthesized
netlist and judges the budgets, derates, drivers, loads, exceptions and the
completeness of the constraints in every mode and corner. In an OpenROAD session,
``check_setup -verbose`` on the functional file must be clean. OpenSTA passes no
clock through an ASAP7 clock gate whose ``SE`` is held at 1, so in such a session
the ``shift`` file leaves the gated registers without a clock. Sign-off times them.
