Sizing: LANE_CHANNELS at the first synthesis
=============================================

We synthesized the complete RTL twice with the flow's ORFS settings (``make synth`` and
``make synth-trial``), at ``LANE_CHANNELS`` 4 and 2, before sizing the outline. The cell
counts are from each netlist's statistics, with the ten macros.

.. list-table::
   :header-rows: 1

   * - ``LANE_CHANNELS``
     - Cells
     - Standard-cell area (um2)
     - Flops
     - Cycles a crop
   * - 4
     - 34,937
     - 4,402.5
     - 3,871
     - 98
   * - 2
     - 26,855
     - 3,406.7
     -
     - 196

Neither comes near the planned 50,000 cells. Four is nearer, keeps the throughput of
98 cycles a crop, and leaves the quarter-load interval at 392 cycles, so it stays. The
planned size is corrected to about 35,000 cells at synthesis. Nothing was added to reach
the old figure. The lanes are most of the difference: one lane is about 8,700 generic
cells at 4 channels and 4,400 at 2, after the separable form of the bilinear products
cut each channel to two 9x8 and one 18x8 multiplications.

An earlier trial mapping of the interpolation unit alone (Yosys and ABC, slow-corner LVT
Liberty, ideal clocks, no wires) showed why the flow empties ``ADDER_MAP_FILE``. With the
platform's full-adder map the lane stages arrived at 1,177 to 1,269 ps and the bin
register at 1,201 ps, against about 800 ps without it.
