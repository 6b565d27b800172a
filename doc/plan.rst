Mindelo-ROIA plan
=================

Mindelo-ROIA is the ROI-align crop resampler of the detection NPU, hardened as one flat
block (level and top module ``roia``) on ASAP7 at 1.0 GHz. The behaviour at the ports and
registers is given in the interface specification (``doc/interface.rst``). This document
gives the units, the pipeline, the memories, clocks and resets, and the floorplan.

Units
-----

Data flows west to east: the loader and box queue at the west edge, the window banks in
the middle, the gather and the two lanes east of them, and the packer at the east edge.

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
