Mindelo-ROIA plan
=================

Mindelo-ROIA is the ROI-align crop resampler of the detection NPU, hardened as one flat
block (level and top module ``roia``) on ASAP7 at 1.0 GHz. The behaviour at the ports and
registers is given in Mindelo-ROIA interface. This document
gives the units, the pipeline, the memories, clocks and resets, and the floorplan.

Units
-----

Data flows west to east: the loader and box queue at the west edge, the window banks in
the middle, the gather and the two lanes east of them (lane 1 north, lane 0 south), and
the packer at the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Window loader
     - ``roia_loader``
     - Takes feature beats, writes the four banks of the row parity at one address,
       samples the geometry at the first beat, holds the window until it is released
   * - Window banks
     - ``roia_window_banks``
     - Eight 256x32 SRAMs. Pixel ``(c, r)`` is in bank ``{r[0], c[1:0]}`` at address
       ``{r[4:1], c[5:2]}``
   * - Box queue
     - ``roia_box_queue``
     - Eight descriptors with their last flag, in flops, first in first out
   * - Box stepper
     - ``roia_stepper``
     - Steps and start positions, one box ahead; sample pairs in bin order into a
       two-entry pair buffer; batch slot allocation and flush
   * - Gather
     - ``roia_gather``
     - Conflict check, grant and replay, bank address registers, read crossbar,
       zero forcing, corner registers
   * - Lanes
     - ``roia_lane`` (two)
     - ``LANE_CHANNELS`` channels a cycle, exact bilinear products, operand isolation
   * - Bin average
     - ``roia_bin_average``
     - Sum of the four samples of a bin, rounding half to even, saturation
   * - Crop packer
     - ``roia_packer``
     - Two 256x64 ping-pong batch buffers, bin writes, drain, three-entry output FIFO
   * - APB registers
     - ``roia_apb_regs``
     - Registers in ``apb_clk``, configuration image to the core, flush event,
       status and counter snapshots back

``roia_interpolate`` holds the gather, both lanes and the bin average, whose stages
are timed together.

Internal interfaces
-------------------

Sample pairs leave the stepper's pair buffer by valid/ready (``pair_valid``,
``pair_ready``). A pair is two samples of one sample row of one bin: lane 0 the left one,
lane 1 the right one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pair_row``, ``pair_fy``
     - Top corner row ``iy`` (low five bits) and row fraction, shared by both lanes
   * - ``pair_col0``, ``pair_fx0``
     - Lane 0 left corner column ``ix`` (low six bits) and column fraction
   * - ``pair_mask0``
     - Lane 0 banks of its valid corners, bit ``{r[0], c[1:0]}`` for each valid
       corner ``(c, r)``
   * - ``pair_col1``, ``pair_fx1``, ``pair_mask1``
     - The same for lane 1
   * - ``pair_bin``
     - Bin number ``7 by + bx``
   * - ``pair_bottom``
     - The pair is the bin's lower sample row, so lane 1 of it completes the bin
   * - ``pair_box_end``
     - Lower pair of bin 48, the last of the box
   * - ``pair_win_end``
     - ``pair_box_end`` of the box flagged ``desc_last``
   * - ``pair_buffer``, ``pair_slot``, ``pair_tag``
     - Batch buffer, slot and tag of the box

Corner columns and rows are taken modulo 64 and 32. That is safe because a corner outside
the valid region has no bit in the mask and is forced to zero.

A finished bin leaves the bin average as a one-cycle ``bin_valid`` with ``bin_value``
(channel ``c`` in bits ``8c+7:8c``), ``bin_index``, ``bin_box_end`` (bin 48),
``bin_buffer``, ``bin_slot`` and ``bin_tag``. The packer writes it in that cycle and,
after bin 48, writes word 31 of the slot in the next cycle.

Slots: the stepper takes a slot for each box as its first pair enters the pair buffer
(``alloc_valid``, ``alloc_buffer``, slots in order from 0), closes a batch after eight slots
or on a flush (``close_valid``, ``close_buffer``), and starts a box only where a buffer
has a free slot. The packer counts each buffer's open crops, starts a closed buffer's
drain when they are all complete, and returns the buffer once word 255 is taken
(``free_valid``, ``free_buffer``).

Windows: the loader raises ``win_loaded`` after beat 511 and drops it on ``win_release``,
which the gather pulses in the cycle after the grant of the last read of the box flagged
``desc_last``. After a box flagged ``desc_last`` the stepper starts no box until
``win_loaded`` has fallen and risen again.

Stage map
---------

Cycle G is the grant. Each line is one cycle, and a register at its end.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - G
     - Conflict check, grant and replay select; bank address and enable registers
   * - G+1
     - Bank address at the SRAM pins
   * - G+2
     - Read data, crossbar, zero forcing, corner registers
   * - G+3, G+4
     - Lane multiply, two stages
   * - G+5
     - Bin accumulate
   * - G+6
     - Round and saturate, bin register
   * - G+7
     - Batch buffer write

The band between the bank rows came out 17.52 um high at the first synthesis (see
Mindelo-ROIA implementation flow, section Floorplan), under the 20 um below which the
corner registers were to move into the lanes. The placement is flat and has no fences,
so the placer already puts the corner registers next to their lanes' logic; the gather
fills about 16% of the band and channel area.

Lane 1 stands in the north half of the east side and lane 0 in the south half, with the
bin average between them. The lanes are mirror images in their connections: each takes
its corners from all eight banks through the gather's read unit and writes into the bin
average, and both batch buffers are written from the bin register. The two mirror
placements therefore have the same wire length, and we keep the one that the flat global
placer chose rather than fence the lanes. In the signed-off layout the registers of
lane 1 centre at y = 77.0 um and those of lane 0 at y = 30.8 um (core height 101.52 um),
and each lane's read unit in the gather sits on the same side as its lane. The floorplan
check holds this order, so a later placement that swaps the lanes fails it and must be
reviewed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - Window banks
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - Batch buffers

Both are single-port with one chip enable and one write enable, with every pin on the
left edge on M4. They sit behind ``roia_sram_256x32`` and ``roia_sram_256x64``, each of
which also holds the macro's clock gate (see Power intent). Their Liberty is typical only,
so timing derates them by 10% and every figure that rests on them (read path, macro power,
IR drop) is an estimate. The kit's simulation model ORs a write into the old word, so we
simulate with our own models, which write plainly and return X after a clock edge without
chip enable. Reads and writes never meet on one macro: a window is written only while no
box of the previous window can still read, and a batch buffer drains only once every crop
in it is complete.

Each macro's chip enable comes from registered state, so it is known early in the cycle
and can also enable the macro's clock gate.

.. list-table::
   :header-rows: 1

   * - Macros
     - Chip enable
     - Made from
   * - Window banks
     - ``rd_ce[bank] | write``
     - the gather's bank enable register (end of cycle G), and the loader's ``wr_en``
       register ANDed with the row parity
   * - Batch buffers
     - ``write_enable | read_enable``
     - ``bin_valid``, ``tag_pending``, ``drain_active``, ``drain_word`` against the used
       slot count, and the output FIFO's room

With the gate shut a macro sees no edge and keeps its last word, so its model's X no
longer marks a read that was never requested. The gather's read pipelines and the packer's
drain therefore assert that they take a macro's data only in the cycle after an edge with
that macro's chip enable high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the register side of the APB interface
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB registers and their halves of the crossings

The SRAM clocks are ``core_clk`` through each macro's own gate. They lead the registers
on purpose, because the macro inputs need about 50 ps of hold; how the tree keeps that
lead with the gate in the branch is in Mindelo-ROIA implementation flow.

The clocks are asynchronous. Three handshakes cross between them, each a four-phase
request and acknowledge through two-flop synchronizers (``roia_sync_bit``): the
configuration image (APB to core), the flush request (APB to core) and the status copy
(core to APB). The image and the status copy are held in a register that does not change
while its request is up, and the receiver captures it only while it sees the request and
has not yet acknowledged.

Each reset pin passes a two-flop synchronizer (``roia_reset_sync``) in each clock domain,
four in all. The logic resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. A domain's own synchronized reset clears its registers; the other
domain's clears only that domain's half of each handshake, so that a reset of one domain
alone leaves no handshake half-way. Every clock gate is held open while its domain is in
reset. The handshake outputs are cut by the synchronized reset register, so they close at
a clock edge. The minimum reset length of 50 ns is five ``apb_clk`` cycles: up to three
edges for a synchronizer to assert, one cycle of reset, and margin for the other domain.

Power intent
------------

There is one supply. Clock gates (``roia_clock_gate``, an ``ICGx2_ASAP7_75t_L``) sit at
unit level (loader, box queue, stepper, gather, bin average, packer write side, drain,
APB registers, the core half of the crossings, each counter) and at lane level, and every
gate is off in idle. Only the synchronizers and the reset synchronizers, 20 flops in all,
run on the free clocks. Operand isolation forces each idle lane's weights to zero from
its registered valid; its pixel registers are behind the lane's gate and hold still. The
grant feeds only the first stage's enables, so the gating is not on the replay loop.

Each SRAM macro has a gate of its own, inside its wrapper, enabled by the macro's chip
enable and opened by ``scan_en`` like every other gate. The macros' Liberty charges every
clock edge the same energy, with or without chip enable, so in release 1.1, where the
macro clocks ran free, their 28.2 mW did not move with the load, and the block as a whole
drew 74% of its full-load power in idle and 81% at quarter load (standard cells and SRAM
Liberty, estimates). Every chip enable is a register output, or a few gates after one,
that its unit clears before its own gate closes, so a macro's gate is shut from the cycle
after its last access and through idle. The gate's enable is not ORed with the reset: the
macros have no reset, and the enable registers are cleared during ``core_rst_n``, so the
macros see no edge until their first access after reset. In scan shift ``scan_en`` holds
the gates open and the macros see the shift clock, their contents undefined afterwards
as before. No stage, register or port is added, so the latency stays 7 cycles and the
throughput 98 cycles a crop.

We expected from the access rates (estimates on the typical SRAM Liberty): idle about
2.5 mW, 7% of full load (standard cells and 1.29 mW of SRAM leakage), quarter load about
31%, and full load about 36 mW on the same basis, 3.3 mW below release 1.1, because the
batch buffers are enabled in 39% of the workload's cycles while the window banks are read
nearly every cycle. The measured figures are in the power run record.

Sizing
------

``LANE_CHANNELS`` stays at 4. The first synthesis gave 34,937 cells at 4 and 26,855 at 2
(ten macros included), so 4 is nearer the planned 50,000 cells. The planned size is
corrected to about 35,000 cells after synthesis and about 38,000 after placement; the
function was neither padded nor cut. The derived figures at 4: 98 cycles a crop, a
quarter-load interval of 392 cycles, and a grant-to-packer latency of 7 cycles.

Timing
------

The block is flat, so sign-off's timing of the block is its flat timing; there are no
hardened partitions to join. The usable period at SS and the port budgets are derived in
Mindelo-ROIA timing constraints. The replay loop (request register, mask overlap,
grant, replay select) is six cells deep and is not the limiting path; the lane stages and
the feature input path are.

RTL freeze
----------

The RTL is frozen at the layout that signed off. The outline is fixed at a die of
167.508 x 104.61 um (1.6:1, at the die area frozen with the first outline) and a core of
163.188 x 101.52 um. From here on every RTL change names its reason: a report, a
review finding or a failing test. Release 1.2 changes the RTL for the SRAM clock
gates, because the power run record showed the macro clocks running free in idle.
Release 1.4 changes it for the status copies, because register reads showed ``BUSY`` set
after a flush with no slot, and ``WINDOWS`` and ``BATCHES`` one copy behind their status bits.
