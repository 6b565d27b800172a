Release 1.0
===========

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

Not checked
-----------

- The kit has no antenna rules, so ``antenna`` judged nothing, and ``frozen`` and ``levels``
  do not apply to a block with no ECO and no hardened sub-block.
- The DRC deck ran on 38 of the die's 187 windows of 10 um, as sign-off samples a large die.
  Three more draws (``--only drc --seed`` 2, 3 and 4) are recorded in ``closure.rst``.
- The SRAMs have no layout and typical-only timing views. LVS takes them as their LEF pins,
  and SRAM timing, power and IR drop are estimates.
- The equivalence and RTL checks compare the netlists with ``scan_en`` at 0 only, and leave
  the scan outputs out. The scan chains are checked by the project's shift simulation.
- The hand-off Liberty models were not compared with flat timing of a top with two
  instances. No top was built beyond a trial of the supply connection (``doc/integration.rst``,
  section Supply).
