Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V, 100 C) with the
SDC's 5% derates and 30 ps setup uncertainty; before the clock tree the clocks are ideal.
Figures that rest on the SRAMs' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `sizing`_ at ``LANE_CHANNELS`` 4
     - 63fde3f
     - synthesis
     -
     -
     -
     -
     -
     - 4,402.5 cells (34,937 cells)
   * - `sizing`_ at ``LANE_CHANNELS`` 2
     - 63fde3f
     - synthesis
     -
     -
     -
     -
     -
     - 3,406.7 cells (26,855 cells)
   * - `first placement`_
     - 630141d
     - placement
     - +21.1
     - 0
     - not repaired
     - 0 (global route, side run)
     - not routed
     - 9,049 placed cells

.. _sizing: sizing.rst
.. _first placement: first_placement.rst

``roia_placed.png`` is drawn by ``scripts/layout_picture.py`` (KLayout) from the instance
boxes that ``scripts/layout_boxes.tcl`` writes (``make picture``). Macros are dark grey,
registers are coloured by unit and all other cells are light blue.
