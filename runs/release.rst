Releases
========

Release 1.1
-----------

Release 1.1 keeps the layout of release 1.0 and hands off new views (``views.rst``). It was
built by ``make signoff THREADS=8`` from a clean checkout of commit 906c0ae with ``build/``
a link to an empty folder. The flow rebuilt synthesis to GDS, and the final DEF and netlist
came out byte-identical to those of the release 1.0 closure build. ``make views`` wrote the
early and late models and the SDC views, and all nine committed views were byte-identical
to the rebuilt ones. ``make check-views`` passed at SS, TT and FF, and ``make check-top``
passed.

That first sign-off run failed on two of the new faults::

    ERROR faults       17 of 19 items passed, 1140 s
    SIGNOFF FAIL roia (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Sign-off runs a fault's command on a clean copy first, and the commands of
``vss_pins_on_m8`` and ``gated_clocks_toggle_at_idle`` read files that only their build
steps wrote (``FAIL no file build/flow/check_top/roia.lef``). Commit 3a5acdf makes both
build steps damage the built files in place, and ``scripts/power_ratio.sh`` with
``ACTIVITY`` now keeps the activity in its own output folder. A second ``make signoff`` on
the same build, at commit 3a5acdf, reran the own checks and the views (unchanged) and
gave::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       19 of 19 items passed, 1228 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels

The release bars were then judged on that build with ``make release``::

    signoff run signoff/roia.toml -D build=build/flow --release --out build/flow/release

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       19 of 19 items passed, 1214 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels

Every figure equals release 1.0's (setup slack +14.4 ps and hold slack +8.2 ps at SS,
51.11 mW at full load, 39.73 mW of it in the SRAMs, estimate), so ``runs/signoff.csv`` was
not renewed.

Views of release 1.1:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - GDS
     - ``roia.gds``
     - no
   * - Abstract LEF
     - ``roia.lef``
     - ``views/roia.lef``
   * - Netlist
     - ``roia.v``
     - no
   * - SPEF at SS, TT and FF
     - ``roia_SS.spef``, ``roia_TT.spef``, ``roia_FF.spef``
     - no
   * - SDC of each mode
     - ``roia_func.sdc``, ``roia_shift.sdc``
     - ``views/``
   * - Early and late Liberty at SS, TT and FF
     - ``roia_SS_early.lib``, ``roia_SS_late.lib`` and so on
     - ``views/``

Release 1.0
-----------

Release 1.0 is the layout of the closure run (``closure.rst``), built by ``make signoff``
from a clean checkout of commit 8011aa8. The release bars were judged on that same build,
in a folder of their own, with the command of ``make release`` and six cores::

    signoff run signoff/roia.toml -D build=build/flow --release -j 6 --out build/flow/release

The verdict::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1200 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as in the closure run, with the same figures: setup slack +14.4 ps
and hold slack +8.2 ps at SS, +8.6 ps hold at FF, die area 17,523.29 um2, 34,308 cells after
synthesis, 51.11 mW at full load (39.73 mW of it in the SRAMs, estimate), IR drop 1.19%
(estimate), no DRC, router or LVS violation. ``record`` compared the 18 main figures with
``runs/signoff.csv`` and found all within 2%. Nothing was on a pending list.

Hand-off views of the release, written by ``make views`` in the same build:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - GDS
     - ``roia.gds``
     - no
   * - Abstract LEF
     - ``roia.lef``
     - ``views/roia.lef``
   * - Netlist
     - ``roia.v``
     - no
   * - SPEF at SS, TT and FF
     - ``roia_SS.spef``, ``roia_TT.spef``, ``roia_FF.spef``
     - no
   * - SDC of each mode
     - ``roia_func.sdc``, ``roia_shift.sdc``
     - no
   * - Liberty at SS, TT and FF
     - ``roia_SS.lib``, ``roia_TT.lib``, ``roia_FF.lib``
     - ``views/``

The committed LEF and Liberty files were byte-identical to the rebuilt ones. ``make
check-views`` passed at all three corners.

Not checked in either release
-----------------------------

- The kit has no antenna rules, so ``antenna`` judged nothing, and ``frozen`` and ``levels``
  do not apply to a block with no ECO and no hardened sub-block.
- The DRC deck ran on 38 of the die's 187 windows of 10 um, as sign-off samples a large die.
  Three more draws (``--only drc --seed`` 2, 3 and 4) are recorded in ``closure.rst``.
- The SRAMs have no layout and typical-only timing views. LVS takes them as their LEF pins,
  and SRAM timing, power and IR drop are estimates.
- The equivalence and RTL checks compare the netlists with ``scan_en`` at 0 only, and leave
  the scan outputs out. The scan chains are checked by the project's shift simulation.
- The hand-off Liberty models were not compared with flat timing of a top with two
  instances. In 1.1 they are compared port by port with the block's own STA
  (``make check-views``), and the supply of a two-instance top is checked by
  ``make check-top``, with no signal routing, DRC or GDS of that top.
