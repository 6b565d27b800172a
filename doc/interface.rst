Mindelo-ROIA interface
======================

Mindelo-ROIA (top module ``roia``) resamples boxes of a feature map into 7x7 crops.
It holds one window of 64x32 pixels of one channel group (four INT8 channels a pixel),
takes box descriptors against that window, and sends each box out as a crop of 49 bins,
each bin the bilinear average of 2x2 samples. Crops leave in batches of eight.
This document gives everything that can be seen at the ports and registers.
It is the reference for the testbench and for the Python reference model.

Ports
-----

All data ports are synchronous to ``core_clk`` except the APB ports, which are
synchronous to ``apb_clk``. The two clocks are asynchronous to each other. In functional
operation ``core_clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz. The block is not
specified at other frequencies. ``apb_clk`` may stop between APB transfers, though not
while a reset pin is low, and the crossings wait for it. ``core_clk`` runs whenever
``apb_clk`` does.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - Register clock
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``feat_valid``
     - in
     - 1
     - core
     - Feature beat valid
   * - ``feat_ready``
     - out
     - 1
     - core
     - Feature beat accepted when both are high
   * - ``feat_data``
     - in
     - 128
     - core
     - Four pixels of one window row
   * - ``desc_valid``
     - in
     - 1
     - core
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - Descriptor accepted when both are high
   * - ``desc_data``
     - in
     - 64
     - core
     - Box descriptor
   * - ``desc_last``
     - in
     - 1
     - core
     - Last box of the current window
   * - ``crop_valid``
     - out
     - 1
     - core
     - Crop word valid
   * - ``crop_ready``
     - in
     - 1
     - core
     - Crop word taken when both are high
   * - ``crop_data``
     - out
     - 64
     - core
     - Crop word
   * - ``crop_last``
     - out
     - 1
     - core
     - Last word of a batch
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Error on an unmapped address or a write to a read-only register
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs (chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs

The three streams use the usual valid/ready rule: a transfer happens at a rising
edge of ``core_clk`` where valid and ready are both high. A sender keeps valid and its
data stable until the transfer. The block never waits for valid before raising ready,
and never lowers ``crop_valid`` or changes ``crop_data`` or ``crop_last`` before the word is taken.
``feat_ready`` and ``desc_ready`` may fall without a transfer.

The top-level parameter ``LANE_CHANNELS`` (2 or 4, default 4) sets the channels that each
sample lane multiplies per cycle. It changes throughput and latency only, never a result.

Feature window
--------------

A window is 64 columns by 32 rows of pixels. A pixel is 32 bits: channel ``c`` (0 to 3)
is the signed INT8 in bits ``8c+7:8c``. A beat carries four pixels of one row:
pixel ``p`` (0 to 3) in bits ``32p+31:32p``. A window is exactly 512 beats in raster order:
beat ``b`` holds row ``b / 16`` and columns ``4 (b mod 16)`` to ``4 (b mod 16) + 3``.
The block counts the beats itself; there is no last flag on this stream.

The window's place in the feature map and its valid region come from the registers
``WIN_ORIGIN`` and ``WIN_SIZE``. They are sampled when the first beat of a window is
accepted and apply to every box of that window. A pixel at window column ``c`` and
row ``r`` is valid when ``c < WIDTH`` and ``r < HEIGHT``. Any other position, inside the
64x32 store or outside it, reads as zero. A ``WIDTH`` of 64 or more makes every column
valid, and a ``HEIGHT`` of 32 or more every row. A size of zero makes every pixel zero.

Windows and boxes alternate. The block accepts a window only when the previous window's
boxes have all been read (the box flagged ``desc_last`` has issued its last read) and a
configuration image has reached the core since the last core reset (see Resets).
``feat_ready`` is low otherwise. Every window needs at least one box, the one with
``desc_last``. Boxes may be sent before or during their window; they wait in the box
queue (eight entries) until the window is complete.

Box descriptor
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 13:0
     - ``x0``
     - unsigned Q10.4, left edge in feature-map columns
   * - 27:14
     - ``y0``
     - unsigned Q10.4, top edge in feature-map rows
   * - 41:28
     - ``x1``
     - unsigned Q10.4, right edge
   * - 55:42
     - ``y1``
     - unsigned Q10.4, bottom edge
   * - 63:56
     - ``tag``
     - returned with the crop

``desc_last`` travels with the descriptor and marks the last box of the current window.

Sampling arithmetic
-------------------

All positions are integers in units of 1/256 pixel (Q.8). The rules below are given
for the x axis. The y axis is the same with ``y0``, ``y1``, ``ORIGIN_Y`` and ``HEIGHT``.

1. Extent, in 1/16 pixel: ``e = x1 - x0`` if ``x1 > x0``, else ``e = 0``.
   An empty or inverted box therefore samples one point, ``x0 - 0.5``, in that axis.
2. Sample step, Q.8, truncated: ``s = floor(e * 8 / 7)``. This is the extent divided by 14
   (seven bins of two samples), kept to eight fraction bits. ``s`` is at most 18,723.
3. Position of sample ``k`` (0 to 13), relative to the window origin:
   ``p(k) = 16 x0 - 128 + floor(s / 2) + k s - 256 ORIGIN_X``.
   The ``- 128`` is the half-pixel alignment and ``floor(s / 2)`` centres the samples in
   their half of the bin. ``p`` is exact and signed; it fits in 21 bits.
4. Corner column and fraction: ``i = floor(p / 256)`` (arithmetic shift) and
   ``f = p mod 256`` (the low eight bits). The sample uses columns ``i`` and ``i + 1``
   with weights ``256 - f`` and ``f``.

Example: ``x0`` = 10.0 (160), ``x1`` = 38.0 (608), origin 0. Then ``e`` = 448, ``s`` = 512
(2.0 pixels), and ``p(0)`` = 2560 - 128 + 256 = 2688 (10.5 pixels), ``p(1)`` = 12.5 and so on.
Sample 0 uses columns 10 and 11 with weights 128 and 128.

Bin ``(bx, by)`` (``bx``, ``by`` from 0 to 6) takes the samples ``kx = 2 bx + sx`` and
``ky = 2 by + sy`` with ``sx``, ``sy`` in {0, 1}. For each channel, its exact sum is

``S = sum over sx, sy and the four corners of pixel x wx x wy``

where the pixel is signed, ``wx`` is ``256 - fx`` for column ``ix`` and ``fx`` for ``ix + 1``,
``wy`` likewise for rows, and an invalid pixel counts as zero. The bin value is ``S / 2^18``
rounded once to the nearest integer, ties to the even integer, and saturated to
[-128, 127]. Because the weights of one sample add up to 2^16, the rounded value is
already in range; saturation is kept for safety and cannot be reached by any input.

Example of the rounding: ``S`` = 3 x 2^17 (1.5) gives 2, ``S`` = 2^17 (0.5) gives 0,
``S`` = -2^17 (-0.5) gives 0 and ``S`` = -3 x 2^17 (-1.5) gives -2.

Crop stream and batches
-----------------------

Crops are packed in batches of eight slots. A batch is 256 words of 64 bits, slot ``n``
in words ``32 n`` to ``32 n + 31``. Within a slot:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
   * - ``w`` = 0 to 23
     - bin ``2w``
     - bin ``2w + 1``
   * - 24
     - bin 48
     - zero
   * - 25 to 30
     - zero
     - zero
   * - 31
     - ``tag`` in bits 7:0, 1 in bit 8, zero above
     - zero

Bins are numbered ``7 by + bx``. A bin word has channel ``c`` in bits ``8c+7:8c``.
Slots are filled in order of the boxes. A slot that was not used in a batch is all zero,
so bit 8 of word 31 tells used slots from unused ones. ``crop_last`` is high on word 255
of every batch and low otherwise.

A batch closes when its eighth slot is taken, or earlier when a flush takes effect
(``CTRL.FLUSH``). A flush takes effect within eight ``apb_clk`` cycles of its ``FLUSH``
write. The batch being filled then closes with the slots it has, and the next box starts
a new batch. A box that takes its slot in the same cycle belongs to the closing batch.
A flush when the current batch has no slot does nothing. A box that is still in the queue,
or held by the stepper ahead of its sampling, has no slot yet, and ``QUEUE_COUNT`` = 0
does not show that the last box has one. A box has its slot once ``CROPS`` counts it, so
a ``FLUSH`` written after ``CROPS`` has counted the last box sent closes that box's batch.
A ``FLUSH`` write that completes before the ``apb_clk`` edge at which an earlier flush
request starts to cross is merged into that request; one that completes at that edge or
later is a request of its own. A request with none crossing ahead of it starts to cross at
the first edge after its write, so only a request that waits behind another takes in later
writes.
Batches leave in the order in which they closed, each only after all of its crops are
complete. Boxes leave in the order in which they were accepted, across windows too.

The block has two batch buffers. While one drains, the next batch fills the other.
When both are busy the stepper takes at most two more boxes from the queue (one waiting
for a buffer and one prepared behind it), so ``desc_ready`` falls once the queue is full
behind them. Back-pressure on ``crop_ready`` holds the drain and, through it, the whole
block; no word is lost or repeated.

Throughput and latency
----------------------

With ``LANE_CHANNELS`` = 4 the block takes two samples a cycle. A crop has 196 samples,
so it takes 98 cycles when no two samples of a pair meet in one bank, and box follows box
with no gap in between. With ``LANE_CHANNELS`` = 2 a crop takes 196 cycles.

The two samples of a pair (same sample row, columns ``kx = 2 bx`` and ``2 bx + 1``)
each read four corners from the eight window banks. Pixel ``(c, r)`` is in bank
``{r[0], c[1:0]}``. When the valid corners of the two samples need a common bank, the
left sample is read first and the right one in the next cycle (a replay). At either width
a replay adds one cycle, and ``REPLAYS`` counts one for each replayed pair. A box 28 pixels
wide has a step of exactly 2.0 pixels and never replays. Replays add cycles only;
results never depend on them.

The latency from the read grant of a bin's last sample to the write of that bin into the
batch buffer is ``7 + (4 / LANE_CHANNELS - 1)`` cycles: 7 at the default, and at most 10.

Registers
---------

Registers are 32 bits wide, in the ``apb_clk`` domain, at the byte offsets below. Every
transfer has no wait state apart from the first access after ``apb_rst_n`` rises (see
Resets). Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4941
     - Block identifier
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``FLUSH``: writing 1 requests a flush; reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - bit 0 ``CFG_PENDING``, bit 1 ``WINDOW_LOADED``, bit 2 ``BUSY``,
       bit 3 ``FLUSH_PENDING``, bits 7:4 ``QUEUE_COUNT``
   * - 0x010
     - ``WIN_ORIGIN``
     - RW
     - 0
     - bits 9:0 ``ORIGIN_X``, bits 25:16 ``ORIGIN_Y``, in pixels of the feature map
   * - 0x014
     - ``WIN_SIZE``
     - RW
     - 0x0020_0040
     - bits 6:0 ``WIDTH``, bits 21:16 ``HEIGHT``, in pixels
   * - 0x020
     - ``WINDOWS``
     - RO
     - 0
     - windows accepted in full
   * - 0x024
     - ``CROPS``
     - RO
     - 0
     - crops completed in a batch buffer
   * - 0x028
     - ``BATCHES``
     - RO
     - 0
     - batches sent in full (word 255 taken)
   * - 0x02C
     - ``REPLAYS``
     - RO
     - 0
     - cycles in which a right sample was replayed

Any other offset returns zero with ``apb_pslverr`` high, and a write there has no effect.
A write to a read-only register also sets ``apb_pslverr`` and changes nothing.

``CFG_PENDING`` is high from a write to ``WIN_ORIGIN`` or ``WIN_SIZE`` (or the end of either
reset) until that configuration image is in the core. A window must be offered only
after it reads low, except after ``core_rst_n`` alone, when a window may be offered at
once, because ``feat_ready`` waits for the image. Otherwise the geometry of a window
offered earlier is not defined.
Writes close together never tear an image: the core receives the last one written.
``FLUSH_PENDING`` is high from a ``FLUSH`` write until the register side has seen the
core take the request (a write during a core reset is dropped, see Resets). Counted in
rising edges of ``apb_clk`` after the edge at which the write completes, it is low, unless
another ``FLUSH`` has been written since:

- from the fifth edge when no earlier flush request is crossing;
- from the twelfth edge at the latest. The twelfth is reached when the write completes at
  the very edge at which an earlier request starts to cross, so that its own request waits
  until that handshake is over.

These bounds allow each of the handshake's two synchronizers to resolve at its third edge;
where both resolve at their second, the edges are the fourth and the ninth. A read returns
``FLUSH_PENDING`` as it was when its setup phase began, so a read whose setup phase begins at
or after that edge returns 0. Once ``FLUSH_PENDING`` reads 0 the request has taken effect.
While it still reads 1 the core may already have taken the request, so a ``FLUSH`` written
then can be a request of its own.

``WINDOW_LOADED`` is high while a complete window is held, ``BUSY`` while any box is
queued, held by the stepper, being sampled, or in a batch that has not yet left, and
``QUEUE_COUNT`` gives the boxes in the queue (0 to 8). ``QUEUE_COUNT`` does not count the
boxes (at most two) that the stepper has taken from the queue ahead of their sampling,
but ``BUSY`` covers them.

The counters are 32 bits and wrap. ``CFG_PENDING`` and ``FLUSH_PENDING`` are kept on the
register side, so a read set up after their write shows them. ``WINDOW_LOADED``, ``BUSY``,
``QUEUE_COUNT`` and the counters are copies that the core sends to the register side
whenever one of them changes, and at the end of either reset.

A status bit or counter changes at most one ``core_clk`` edge after the port transfer
that causes it (a descriptor for ``QUEUE_COUNT`` and ``BUSY``, the 512th beat for
``WINDOW_LOADED`` and ``WINDOWS``, word 255 for ``BUSY`` and ``BATCHES``), and a counter
enters the same copy as the status bit of the same event. ``CROPS`` and ``REPLAYS`` count
events inside the block. The core takes a copy at the ``core_clk`` edge that follows a
change. The copy is in place from the fourth rising edge of ``apb_clk`` after the edge at
which it was taken, or from the third when its synchronizer resolves at its second edge,
and never before the third. A change that comes while a copy is still crossing goes with the
next copy, which is taken once the handshake of the earlier one is over. A read returns
the copy that was in place when its setup phase began. Counted in rising edges of
``apb_clk`` after the ``core_clk`` edge at which a counter or status bit changes, the new
value is in place:

- from the fourth edge when no copy is crossing, or the fifth when the first ``apb_clk``
  edge comes one ``core_clk`` cycle or less after the change;
- from the twelfth edge at the latest. The twelfth is reached when the change comes at the
  very edge at which a copy is taken, so that this copy just misses it and the next one
  waits until its handshake is over.

These bounds allow each of the copy handshake's two synchronizers to resolve at its third
edge; where both resolve at their second, the edges are the third (the fourth when the
first ``apb_clk`` edge comes one ``core_clk`` cycle or less after the change) and the ninth.
The new value is never in place before the third edge. A read whose setup phase begins
before the third edge therefore returns the old value, and one whose setup phase begins at
or after the twelfth returns the new one. At these clocks, a read that starts less than
20 ns after a change never shows it, and one that starts more than 120 ns after it always
does (90 ns where both synchronizers resolve at their second edge). The copies read as zero
after ``apb_rst_n`` until the first copy arrives.

Two accesses never meet inside the block: APB is the only writer of the registers.
A register write and a core event on the same counter do not exist (the counters are
read-only). A configuration write during a window does not affect that window.

Resets
------

Each reset pin is asynchronous at the port and passes a two-flop synchronizer in its own
clock domain. The logic behind it then resets synchronously, so it enters reset at the
second or third rising edge of its clock after the pin falls and leaves it at the second
or third edge after the pin rises. Each reset is also synchronized into the other domain,
where it clears that domain's half of every crossing. While a domain's logic is in reset,
every clock gate of that domain is held open.

Minimum length: each reset pin must stay low for at least 50 ns (five ``apb_clk`` cycles).
That covers the synchronizers in both domains and one cycle of reset in each, and so
clears every register, pipeline and crossing handshake that the reset owns.

While the core logic is in reset, ``feat_ready`` and ``desc_ready`` are low and
``crop_valid`` is low. While the register logic is in reset, ``apb_pready`` is low.
These outputs are cut from the synchronized reset, at the same edge at which the logic
enters reset. A transfer completed in the one or two edges between the pin falling and that
edge is taken by the block and then lost in the reset.

``core_rst_n`` alone: the window, the box queue, every crop in flight and both batch
buffers are discarded, and the core's counters and status return to zero. A batch that
was partly sent is not finished. The register values are kept. After the reset the core
requests the configuration again; ``feat_ready`` stays low until that image has arrived
(a few ``apb_clk`` cycles), so the next window uses the programmed geometry. ``desc_ready``
rises as soon as the core has left reset. ``CFG_PENDING`` is high until the image is in.

From the second or third ``apb_clk`` edge after ``core_rst_n`` falls to the second or third
after it rises, the register side holds its half of every crossing in reset. In that time
a flush request that the core has not taken, and any ``FLUSH`` written, is dropped
(``FLUSH_PENDING`` reads 0), ``CFG_PENDING`` reads 1, and ``WINDOW_LOADED``, ``BUSY``,
``QUEUE_COUNT`` and the counters keep their last copies until the zero copy sent at the
end of the reset arrives.

``apb_rst_n`` alone: every register returns to its reset value, the counter copies read
as zero until the next copy arrives, and a flush request not yet taken by the core is
lost. The reset values are then sent to the core as a new configuration image, with
``CFG_PENDING`` high until they are in. A window being loaded or processed keeps the
geometry that it sampled. Streams keep running.

Both together: the block returns to its state after power-up.

The first APB access after ``apb_rst_n`` rises: ``apb_pready`` and ``apb_prdata`` are set
whenever ``apb_psel`` is high and the previous cycle did not complete a transfer. An access
whose setup phase falls in the reset tail therefore completes one cycle late (two when
its access phase falls there too), with the right data, and never hangs.

Scan
----

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. In the scan shift mode
both clocks run at 100 MHz and ``scan_en`` is 1: every flop shifts, and every clock gate
is open. Chains 0 to 6 hold ``core_clk`` flops and chain 7 the ``apb_clk`` flops. The
ASAP7 scan flop has only an inverted output, so a chain may invert; the shift test allows
for that. The chains are stitched after synthesis, and in the RTL ``scan_out`` is zero.
