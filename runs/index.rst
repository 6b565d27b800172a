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

   * - `clock tree`_
     - f79fd44
     - clock tree
     - +25.8
     - 0
     - +9.0 (FF)
     -
     -
     - 9,188
   * - `signed-off run`_, global route
     - f79fd44
     - global route
     - +13.7
     - 0
     - +10.0 (FF)
     - 0
     -
     - 9,191
   * - `signed-off run`_, after ECO, flow's timing
     - f79fd44
     - final
     - +14.4
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 9,195
   * - `signed-off run`_, sign-off timing
     - 41cb651
     - sign-off
     - +14.4
     - 0
     - +8.2 (SS), +8.6 (FF)
     - 0
     - 0 (DRC deck)
     - 4,888.6 cells
   * - `closure run`_, ``make signoff`` from a clean checkout
     - 8011aa8
     - sign-off
     - +14.4
     - 0
     - +8.2 (SS), +8.6 (FF)
     - 0
     - 0 (DRC deck)
     - 4,888.6 cells
   * - `release run`_, ``signoff run --release``
     - 8011aa8
     - sign-off
     - +14.4
     - 0
     - +8.2 (SS), +8.6 (FF)
     - 0
     - 0 (DRC deck)
     - 4,888.6 cells

   * - `release 1.1`_, first ``make signoff`` from a clean checkout (two faults not runnable clean)
     - 906c0ae
     - sign-off
     - +14.4
     - 0
     - +8.2 (SS), +8.6 (FF)
     - 0
     - 0 (DRC deck)
     - 4,888.6 cells
   * - `release 1.1`_, second ``make signoff`` on the same build
     - 3a5acdf
     - sign-off
     - +14.4
     - 0
     - +8.2 (SS), +8.6 (FF)
     - 0
     - 0 (DRC deck)
     - 4,888.6 cells
   * - `release 1.1`_, ``signoff run --release``
     - 3a5acdf
     - sign-off
     - +14.4
     - 0
     - +8.2 (SS), +8.6 (FF)
     - 0
     - 0 (DRC deck)
     - 4,888.6 cells

   * - `closure 1.2`_ trial 1, sign-off timing
     - 86bf0a5 and the flow of 626ff46 without the ECO trim
     - sign-off (timing, power, IR only)
     - +35.7
     - 0
     - +0.2 (FF)
     - 0
     - not run
     - 9,258
   * - `closure 1.2`_ trial 2
     - 86bf0a5, tap on the fast corner's corrected estimate
     - route, flow's timing (ECO stopped with DRT-1231)
     - +29.3
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - 9,258
   * - `closure 1.2`_ adopted, sign-off timing
     - 626ff46
     - sign-off (timing, power, IR only)
     - +34.0
     - 0
     - +9.2 (SS), +8.5 (FF)
     - 0
     - not run
     - 9,260

   * - `release 1.2`_, ``make signoff --record`` from a clean checkout
     - 626ff46 (fast-forwarded to 9943cb5)
     - sign-off
     - +34.0
     - 0
     - +9.2 (SS), +8.5 (FF)
     - 0
     - 0 (DRC deck)
     - 4,953.6 cells
   * - `release 1.2`_, ``signoff run --release``
     - 626ff46 (fast-forwarded to 9943cb5)
     - sign-off
     - +34.0
     - 0
     - +9.2 (SS), +8.5 (FF)
     - 0
     - 0 (DRC deck)
     - 4,953.6 cells
   * - `closure 1.3`_ trial 1 (``flow_f``)
     - fitted clock wire estimate, gate wires on the root's rule, release 1.2's tap choice
     - ECO, flow's timing (stopped at its last report on a script edited while it ran)
     - +23.8 (ECO found)
     - 0
     - -3.6 (FF, ECO found)
     - 0
     - not run
     - 9,237
   * - `closure 1.3`_ adopted (``flow_g``)
     - 0aef61f
     - final, flow's timing; sign-off timing, power, IR
     - +25.9
     - 0
     - +14.5 (SS), +9.9 (FF)
     - 0
     - not run
     - 9,240
   * - `release 1.3`_, ``make signoff --record`` from a clean clone
     - f35947d (sign-off run at 5b18251)
     - sign-off
     - +25.9
     - 0
     - +14.5 (SS), +9.9 (FF)
     - 0
     - 0 (DRC deck)
     - 4,933.0 cells
   * - `closure 1.4`_, 167.4 x 104.678 um die
     - 0674b17
     - final (views, not signed off)
     - +20.5
     - 0
     - +10.7 (SS), +9.9 (FF)
     - 0
     - 0 (router)
     - 9,337
   * - `closure 1.4`_, 167.508 x 104.61 um die
     - b48cd64
     - final
     - +32.4
     - 0
     - +23.7 (SS), +9.1 (FF)
     - 0
     - 0 (router)
     - 9,308
   * - `release 1.4`_, ``make signoff --record`` from a clean clone
     - b48cd64 (sign-off run at c377b0d)
     - sign-off
     - +31.9
     - 0
     - +23.4 (SS), +9.1 (FF)
     - 0
     - 0 (DRC deck)
     - 5,001.1 cells

.. _release 1.4: release.rst
.. _closure 1.4: closure_1.4.rst
.. _release 1.2: release.rst
.. _release 1.3: release.rst
.. _closure 1.3: closure_1.3.rst
.. _closure 1.2: closure_1.2.rst
.. _release 1.1: release.rst
.. _sizing: sizing.rst
.. _clock tree: clock_tree.rst
.. _signed-off run: signoff.rst
.. _first placement: first_placement.rst
.. _closure run: closure.rst
.. _release run: release.rst

``closure_1.2.rst`` records how the gated SRAM clock branch was built and trimmed, and
``closure_1.3.rst`` how the pins were fixed, how the branches were brought within 5 ps of
release 1.1, and where the flow's and sign-off's timing parted. ``closure_1.4.rst`` records
the status-copy repair and the 1.6:1 die.
``views.rst`` records how the 1.1 timing models and the top's supply joins were made and
checked. ``power.rst`` records the standard-cell power of the idle, quarter-load and full-load runs and
the SRAM estimate, and ``worst_paths.rst`` the worst setup and hold paths of the signed-off
layout, with what limits each.

``roia_placed.png`` and ``roia_routed.png`` are drawn by ``scripts/layout_picture.py`` (KLayout) from the instance
boxes that ``scripts/layout_boxes.tcl`` writes (``make picture`` draws the routed one). Macros are dark grey,
registers are coloured by unit and all other cells are light blue.
