Closure run
===========

The closure run rebuilt the block from a clean checkout of commit 8011aa8, with ``build`` a
link to an empty folder, and judged it with the whole sign-off run::

    git clone <repository> closure && cd closure
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--record
    make signoff

The first ``make signoff`` ran synthesis to GDS at eight threads, the project's own checks,
the hand-off views and their check, and then ``signoff run signoff/roia.toml -D
build=build/flow --record``. It gave ``SIGNOFF PASS roia: 30 passed; not applicable: frozen,
antenna, levels, record``. A recording run writes ``runs/signoff.csv`` instead of comparing
with it, and the file came out unchanged. The second ``make signoff`` found every flow stage
up to date, ran the own checks again, and judged the same build with
``record`` compared::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1202 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels

The lock of both runs held the outline's die-area goal (17,523.0 to 17,523.3 um2) and the
planned 70,000 cells. Both judged the 16 ``[[fault]]`` entries and the committed views under
``rebuilt``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 128
   * - floorplan, power grid, scan
     - 22, 42, 36
   * - placement
     - 303
   * - clock tree and repair
     - 81
   * - global and detailed route
     - 1,466
   * - ECO
     - 996
   * - final database, GDS
     - 150, 10

The synthesized netlist, the final DEF and the final netlist are byte-identical to those of
the earlier signed-off build (build flow2). The only source change on the synthesis path
since then is an assertion in ``roia_window_banks``, which synthesis ignores. The flow
repeats exactly at a fixed thread count, so every figure of that build's records holds for
this one.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/four_state.sh``
     - passed, no assertion report
   * - ``model/test_model.py``
     - 158 passed, 0 failed
   * - ``tb/rtl_checks.sh``
     - all eleven runs passed; every bin 7 cycles from grant to write; no clock-gate edge
       while idle
   * - ``scripts/check_views.tcl`` (SS, TT, FF)
     - passed
   * - ``scripts/check_cells.tcl`` on ``final.odb``
     - SLVT 13.09%, 99.48% of flops gated, no ungated flop outside the synchronizers
   * - ``scripts/scan_shift.sh`` on ``final.v``
     - all eight chains pass
   * - ``scripts/power_ratio.sh``
     - full load 11.36 mW, quarter 4.04 mW (35.57%), idle 1.19 mW (10.49%), ``POWER PASS``
   * - ``scripts/check_floorplan.tcl`` on ``final.odb``
     - passed, lane 1 north of lane 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +14.4 / +170.8 / +245.7 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +8.2 / +10.1 / +8.6 ps
   * - Setup and hold slack, ``shift``, SS
     - +778.9 ps, +8.2 ps
   * - ``core_clk`` latency and skew at SS
     - 292.1 ps, 46.2 ps
   * - Port registers from the mean arrival, SS
     - 26.7 ps (limit 50)
   * - Clock-pin slew at TT
     - 25.8 ps (limit 60)
   * - Die and core area
     - 17,523.29 um2 (goal 17,523.0 to 17,523.3), 16,369.5 um2
   * - Cells
     - 34,308 after synthesis, 32,135 logic cells (of 70,000 planned), 35,725 placed
   * - Power, workload at SS
     - 51.11 mW, of which 39.73 mW in the SRAMs (estimate)
   * - Static IR drop
     - 1.19% (7.5 mV), estimate
   * - DRC deck, router, LVS
     - 0 violations (19,746 markers in 17 rules that stock blocks break too, not judged)
   * - Coverage
     - 100% of lines, 98.1% of branches
   * - Mutants
     - 93.3% of 30 (28), 95% of 20 in control logic (19); survivors 14, 18 and 95
   * - Committed views (``rebuilt``)
     - ``views/roia.lef`` and the three Liberty files equal the rebuilt ones

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Message that caught it
   * - ``scan_chain_cut``
     - scan shift
     - ``SCAN FAIL chain 3``
   * - ``pin_on_north_edge``
     - floorplan
     - ``pin crop_valid on the north edge``
   * - ``macro_turned``
     - floorplan
     - ``is R0, planned MY``
   * - ``signal_route_on_m8``
     - floorplan
     - ``M8 carries signal wires``
   * - ``lanes_swapped``
     - floorplan
     - ``planned north and south``
   * - ``ungated_register_bank``
     - cells
     - ``u_box_queue has 65 flops on a free clock``
   * - ``slvt_over_limit``
     - cells
     - ``FAIL slvt_pct``
   * - ``busy_idle_run``
     - power ratio
     - ``POWER FAIL idle: window of``
   * - ``unreset_desc_ready``
     - four-state
     - ``with X or Z on a control output``
   * - ``x_assertion``
     - four-state
     - ``assertion or error reports in the simulation log``
   * - ``unconstrained_endpoint``
     - flow check
     - ``There is 1 unconstrained endpoint``
   * - ``unmatched_constraint``
     - flow check
     - ``names objects that do not exist``
   * - ``floating_supply_pin``
     - flow check
     - ``supply pins on no net``
   * - ``broken_model``
     - model test
     - ``FAIL workload slots match the files``
   * - ``view_port_missing``
     - view check
     - ``port crop_valid missing``
   * - ``latency_stage``
     - RTL checks
     - ``grant-to-write latency``

Each fault was planted in a copy of the project and its build. The command passed on a clean
copy and exited with 1 and the message above on the faulted one (``faults``, 16 of 16, in
1,264 s in the recording run and 1,202 s in the second). The power-ratio fault, whose idle run keeps the workload going, is caught by the
script's check that the idle run has a quiet window of 3,000 ns, not by the 15% bar.

DRC draws
---------

Sign-off checks a die of this size on 38 of its 187 windows of 10 um. Three more draws on
the same GDS, ``signoff run signoff/roia.toml -D build=build/flow --only drc --seed N`` for
N = 2, 3 and 4, each judged 38 other sampled windows and passed with no violation (637 to
669 s each). The draws may overlap, so together they need not cover the whole die.

Not checked
-----------

- No pending row was needed, so no item of this run is waived.
- The SRAMs have typical-only timing views and no layout. Their timing, power and the IR
  drop are estimates, and LVS takes them as their LEF pins.
- The release bars were judged in a separate run on the same build (``runs/release.rst``).
