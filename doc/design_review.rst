Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading it against
the requirements and working concrete cases through it. Each row below is a case that
failed on the plan, with its fix and the test or run that covers it. All were rated
major; none stopped the work. Rows 1 to 8 come from the first review, rows 9 to 12 from
the second. The change plan of release 1.2 had a review of its own, in the last section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``crop_ready`` registered before use: ready low for one cycle between high cycles
       makes a sender that sees only the registered copy drop or repeat a word, and a
       buffer word read during the stall has nowhere to land because the macro gives X
       when not enabled.
     - major
     - A three-entry output FIFO follows the batch buffers. Reads are issued from its
       registered free count, and ``crop_ready`` drives only the pop. Its input path is
       timed as real logic.
     - Bench run ``random`` (random ``crop_ready``, every word checked); sign-off timing on
       ``crop_ready``
   * - 2
     - Gap between boxes: with one entry in the pair buffer in steady state, forming box
       k+1's step after box k's last pair costs one to three cycles a crop (99 to 101
       against 98).
     - major
     - The stepper computes the next box's steps and start while the current one
       streams, so its first pair follows in the next cycle. The look-ahead stops at
       ``desc_last``.
     - Bench run ``workload``: ``crop_cycles`` must be 98
   * - 3
     - Flush with a crop in flight: a flush soon after a slot is taken starts the drain
       before bin 48 lands, and a box starting in the closing cycle is lost or written
       into a draining buffer.
     - major
     - The flush closes the batch at a box boundary in the stepper; a box that takes its
       slot in that cycle belongs to the batch. The packer counts open crops per buffer
       and drains only when they are complete. A flush on an empty batch does nothing.
     - Bench run ``flush`` (a flush after each number of boxes from 0 to 8)
   * - 4
     - Configuration crossing torn, lost or stale: two writes 20 ns apart meet a busy
       handshake; a core reset alone leaves the core copy at reset values; a window
       offered before the transfer lands uses stale geometry.
     - major
     - Whole image from a hold register, a dirty bit set by every write and by the end
       of either reset, a transfer whenever dirty and idle, ``CFG_PENDING`` in
       ``STATUS``. The same rules for the status copy.
     - Bench runs ``windows`` (back-to-back writes), ``reset_core``, ``reset_both``
       (reset in each cycle of a crossing transfer)
   * - 5
     - ``LANE_CHANNELS`` = 2 breaks the fixed figures: 196 cycles a crop against 98, the
       quarter-load interval becomes half load, and an outline sized at 4 is under-filled.
     - major
     - ``LANE_CHANNELS`` is chosen at the first synthesis, before the outline. Derived
       figures: crop cycles 392 / ``LANE_CHANNELS``, quarter interval four times that,
       latency 7 + (4 / ``LANE_CHANNELS`` - 1).
     - First synthesis count at both values, in the run records
   * - 6
     - First APB access after ``apb_rst_n``: the setup phase is sampled while the
       synchronized reset still holds the logic, PREADY never rises and the master hangs.
     - major
     - PREADY and PRDATA are set whenever PSEL is high and the previous cycle did not
       complete a transfer.
     - Bench run ``reset_apb`` (access in the first cycle after the reset ends)
   * - 7
     - Ports accept transfers while the logic behind them is about to reset: both
       synchronizer stages are plain flops, so for up to three edges the block takes beats
       and descriptors, offers crop words, or completes an APB write that is then wiped.
     - major
     - The handshake outputs are cut at the port. The plan cut them with the raw pin;
       row 10 replaced that with the synchronized reset.
     - Bench runs ``reset_core``, ``reset_apb``, ``reset_both`` (no handshake while the
       logic is in reset)
   * - 8
     - East side over-full with a centred bank spine: about 57 um each side leaves the
       east rows at 78 to 95% before growth, the west near 25%.
     - major
     - The spine is placed by unit area, west of centre. The band between the bank rows
       is derived from the first cell count.
     - Placement run: density by region and the layout picture
   * - 9
     - Sample positions without the half step: with ``x0`` = 10.0 and a step of 2.0 the
       first sample must be at 10.5, but accumulating from the half-pixel-aligned start
       gives 9.5. Model and RTL written from one text agree, so bit-exact tests pass.
     - major
     - The specification gives ``p(k) = 16 x0 - 128 + floor(s / 2) + k s - 256 ORIGIN_X``
       in Q.8, which also settles an odd step. The model is checked against an
       independent floating-point ROI-align.
     - Model self-test (float comparison and the worked example)
   * - 10
     - The raw reset pin drives handshake outputs seen by running neighbours: it falls
       at any time relative to their clock, inside their setup window, so a neighbour
       can see half a transfer or go metastable. STA and zero-delay simulation show
       nothing.
     - major
     - ``feat_ready``, ``desc_ready``, ``crop_valid`` and ``apb_pready`` are cut by the
       synchronized reset register of their domain, so the ports close at a clock edge,
       in the cycle in which the logic enters reset. The specification says that a
       transfer taken in the edges before that is lost with the reset.
     - Bench reset runs; sign-off timing of the ports as ordinary register paths
   * - 11
     - Synchronous reset cannot reach a unit whose clock gate is off: an idle packer
       keeps its slot state through a core reset while the stepper's count returns to
       empty, and batches are corrupted afterwards.
     - major
     - Every clock-gate enable, at unit, lane and register level, is forced on while its
       domain's synchronized reset is asserted. The minimum reset length covers it.
     - Bench runs ``reset_core`` and ``reset_both`` with the units idle and a batch partly
       filled
   * - 12
     - After a core reset alone a window is accepted with reset-value geometry: the
       dirty bit is seen in the register domain only 20 to 30 ns later, and a status read
       in between shows nothing pending.
     - major
     - After each core reset, ``feat_ready`` stays low until the first whole configuration
       image has reached the core copy.
     - Bench run ``reset_core`` (window sent in the first allowed cycle after the reset)

Release 1.2: SRAM clock gating
------------------------------

The plan to gate each SRAM's clock with its own chip enable was read against the
requirements and the signed-off layout of release 1.1, for ordinary operation, limits and
mode changes, and the budgets. Three cases failed on it; the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The clock tree stage takes each macro clock pin off its net and reads the net's
       port to find the clock. Behind a gate that net is the gate's output and has no
       port, so the stage stops; patched to find ``core_clk``, it hangs the macro pin on a
       free-running tap net and the gate drives nothing. The layout then has 0 of 10
       macros gated while the RTL has 10.
     - blocker
     - ``flow/cts.tcl`` takes the gate's clock pin, not the macro's, off the tree, and
       hooks it to the early tap afterwards. The gate's output stays on the macro through
       the pin buffer.
     - ``scripts/check_cells.tcl`` traces every macro clock pin of the routed layout back
       to its own wrapper's gate (10 of 10); fault ``sram_pin_on_tap`` hangs one pin on its
       tap net and fails it. Both passed in the release 1.2 sign-off run (run record
       Releases, section Release 1.2)
   * - 14
     - The plan balanced the macro pins with the registers. Release 1.1 clocks them 70 to
       160 ps early because the macro inputs need about 50 ps of hold: at FF, with a macro
       at the register mean, the gather's ``address_reg`` through one mux changes about
       35 ps after the edge against 58 ps of hold, and the loader's and packer's write
       data fail alike. The trials of release 1.1 with balanced hook-ups cost 2,400 to
       4,400 hold buffers. The gate alone adds about 85 ps at SS.
     - major
     - The early branch is kept, with the gate in it, and each macro pin keeps its release
       1.1 latency: the stage picks the tap whose arrival, with the branch's own delay,
       gives that latency at SS and FF.
     - ``make clock-report`` (each macro pin's latency at SS and FF against release 1.1);
       hold at the macro pins at FF in sign-off ``slack``. On the release 1.2 layout nine
       pins are within 10 ps and ``u_packer.u_buffer_0`` is 24.7 ps late at SS, which stays
       open; sign-off hold passed (run record Release 1.2 closure)
   * - 15
     - An ICGx2 driving the 25 fF macro clock pin gives about 100 ps of slew at TT (160 ps
       at SS) against the 60 ps clock-pin limit, and repair never resizes ``ICG*`` cells.
     - major
     - A BUFx12 stays between the gate output and the macro pin, and its delay is counted
       in the branch.
     - Sign-off ``clocks``; the clock report's slew at the macro pins, at most 25.2 ps at
       TT on the release 1.2 layout (run record Release 1.2 closure)

