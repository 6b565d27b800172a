Releases
========

Release 1.4
-----------

Release 1.4 is the layout of the RTL with the status-copy repair in the 167.508 x 104.61 um
die (``closure_1.4.rst``). ``git clone`` of commit 4f592ef into a fresh folder, with
``build/`` a link to an empty folder, then ``make THREADS=8`` built the block to GDS. Its
netlist, final DEF, placed database and final netlist are byte-identical to the working-area
build from which the views were committed (b48cd64, the same flow inputs), and its GDS and
SPEF differ only in their dates. The checkout was then fast-forwarded to c377b0d
(views, documents, a mended fault script), which changes no stage's inputs, so ``make``
rebuilt nothing.

A first ``make signoff`` in the working area (not recorded) failed ``faults``, because the
build of the new fault ``die_at_release_1_3_aspect`` called ``odb::Rect_create``, which
OpenROAD does not have (c377b0d mends it), and ``record``, because the new layout's wire
length (210,351 um) is off the release 1.3 record. Every other check passed. In the clone,
a ``make signoff`` killed early had left its own checks running, and the next run's scan
shift simulation read their log as it was rewritten ("SCAN FAIL no pass line"); it was run
again with nothing else on the build.

On that build, at c377b0d, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the
project's own checks, found the views built and equal to the committed ones, ran sign-off
into the build's ``signoff`` folder and then the supply check of a two-instance top on the
build's abstract, at that run's full-load power::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 99 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  drc          3 of 3 items passed, 322 s
    PASS  power        4 of 4 items passed, 328 s
    PASS  faults       28 of 28 items passed, 1452 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roia: 30 passed; not applicable: frozen, antenna, levels, record
    TOP block power 45.78 mW, from build/flow/signoff/report.json
    PASS u_roia_0 VDD drop 1.74 mV, 0.277 % of 0.63 V, share 0.81 %
    PASS u_roia_0 VSS drop 4.14 mV, 0.657 % of 0.63 V, share 0.91 %
    check-top: PASS

``runs/signoff.csv`` is renewed from that run. ``make check-views`` (part of the own
checks) passed at SS, TT and FF, and ``make check-top`` on the committed abstract passed.
Then ``make release``, run alone on the same build, passed::

    signoff run signoff/roia.toml -D build=build/flow --release --out build/flow/release

    PASS  faults       28 of 28 items passed, 1566 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels


Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die, aspect ratio
     - 165.564 x 105.84 um, 1.564
     - 167.508 x 104.61 um, 1.601
   * - Die area (sign-off ``goals``)
     - 17,523.29 um2
     - 17,523.01 um2
   * - Setup slack, SS
     - +25.9 ps
     - +31.9 ps
   * - Hold slack
     - +14.5 ps (SS), +9.9 ps (FF)
     - +23.4 ps (SS), +9.1 ps (FF)
   * - Sign-off ``power``, full load (estimate)
     - 45.9 mW
     - 45.8 mW
   * - Standard cells, full / quarter / idle
     - 11.34 / 3.89 / 1.01 mW
     - 11.26 / 3.77 / 0.84 mW
   * - Block, full / quarter / idle (estimate)
     - 34.33 / 11.09 / 2.30 mW
     - 34.25 / 10.97 / 2.13 mW
   * - SRAM clock pins against release 1.1, worst at SS and FF
     - within 4.9 ps
     - within 6.9 ps
   * - Static IR drop (estimate)
     - 1.12% VDD, 1.03% VSS
     - 1.13% VDD, 1.03% VSS
   * - Logic cells (sign-off ``size``), SLVT share
     - 32,493, 14.61%
     - 32,985, 10.07%
   * - Pins moved against the previous release
     - 0
     - 67 crop pins, 1.944 um east
   * - Faults of the own checks
     - 26
     - 28

What went unchecked: the DRC deck is sampled by sign-off. The ECO's retry on DRT-1231 did
not run. The top bench still runs only ``LANE_CHANNELS`` = 4. The two-instance supply check
places the block in R0 and MY only, so the MX and R180 Pad offsets of the integration note
are derived and not run. The new tests ran on the RTL only; ``status_copies`` also runs on
the netlists in sign-off's ``gatesim``.

Release 1.3
-----------

Release 1.3 implements release 1.2's RTL again with the pins fixed by the pin table and the
SRAM clock pins back at their release 1.1 latency (``closure_1.3.rst``). ``git clone`` of
commit 0aef61f into a fresh folder, with ``build/`` a link to an empty folder, then
``make THREADS=8`` built the block to GDS, byte-identical to the working-area build
``flow_g``. The checkout was fast-forwarded to the views of that layout (735a455). Three
sign-off attempts on it failed, and each failure is mended in the commits that follow:

* The scan shift simulation of ``make signoff`` stopped on an unknown ICGx5, the size the
  tree stage gave ``g_bank[4]``'s gate (e3b69b2 writes the other gate sizes' models).
* The next run's ``lvs`` found database wires missing from the GDS (``gds/wires``). The
  ECO's trim rounds had extracted the database in place, which drops the router's patches.
  The run was stopped, the checkout fast-forwarded to f35947d, which extracts a copy, and
  ``make THREADS=8`` ran the ECO and final stages again from the same routed database. The
  SRAM trims, latencies and slacks came out as in ``flow_g``, the 59,714 patch shapes
  stayed, and ``make views`` wrote views byte-identical to the committed ones.
* ``make signoff SIGNOFF_ARGS=--record`` on that build passed every check but ``faults``,
  where ``sram_gates_tied_open`` no longer found ten ICGx2 gates (found 9 SRAM clock
  gates, expected 10). 330bf50 mends the fault's script, and 5b18251 reverts an edit of
  ``flow/eco.tcl`` so that the checkout's flow files are again those that built the
  layout (every stage stamp matched, and nothing was rebuilt).

On the same build, at 5b18251, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the
project's own checks, found the views built and equal to the committed ones, ran
sign-off into the build's ``signoff`` folder and then the supply check of a two-instance
top on the build's abstract, at that run's full-load power::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  power        4 of 4 items passed, 267 s
    PASS  drc          3 of 3 items passed, 345 s
    PASS  faults       26 of 26 items passed, 880 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roia: 30 passed; not applicable: frozen, antenna, levels, record
    TOP block power 45.86 mW, from build/flow/signoff/report.json
    PASS u_roia_0 VDD drop 1.75 mV, 0.277 % of 0.63 V, share 0.81 %
    PASS u_roia_0 VSS drop 4.15 mV, 0.658 % of 0.63 V, share 0.91 %
    check-top: PASS

``runs/signoff.csv`` is renewed from that run. A ``make release`` started beside it failed
one fault, ``gated_clocks_toggle_at_idle``, whose command reads the power run's activity
in ``build/power``, which the concurrent own checks were writing at the time ("events.log
missing or empty" without the fault). Run again alone on the same build, after
the sign-off run had renewed ``runs/signoff.csv``, ``make release`` passed::

    signoff run signoff/roia.toml -D build=build/flow --release --out build/flow/release

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  faults       26 of 26 items passed, 1251 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, SS
     - +34.0 ps
     - +25.9 ps
   * - Hold slack
     - +9.2 ps (SS), +8.5 ps (FF)
     - +14.5 ps (SS), +9.9 ps (FF)
   * - Sign-off ``power``, full load (estimate)
     - 46.0 mW
     - 45.9 mW
   * - Standard cells, full / quarter / idle
     - 11.51 / 3.95 / 1.03 mW
     - 11.34 / 3.89 / 1.01 mW
   * - Block ratios, idle / quarter (estimate)
     - 6.72% / 32.32%
     - 6.70% / 32.30%
   * - SRAM clock pins within 10 ps of release 1.1 (SS and FF)
     - 9 of 10 (``u_packer.u_buffer_0`` +24.7 ps at SS)
     - 10 of 10, worst 4.9 ps (``u_packer.u_buffer_0``, +4.9 at SS, -4.9 at FF)
   * - Macro pins at SS / FF (ps): ``u_packer.u_buffer_0``, ``u_buffer_1``
     - 226.9 / 124.7, 195.2 / 105.8
     - 207.1 / 109.9, 193.3 / 103.3
   * - ``g_bank[0]`` to ``g_bank[3]``
     - 186.7 / 101.1, 191.3 / 104.3, 155.6 / 82.8, 201.7 / 109.9
     - 187.1 / 102.4, 186.3 / 101.6, 153.6 / 81.7, 198.5 / 108.7
   * - ``g_bank[4]`` to ``g_bank[7]``
     - 174.9 / 95.4, 175.1 / 95.2, 148.8 / 76.7, 182.7 / 98.6
     - 172.6 / 94.6, 175.3 / 94.2, 140.0 / 73.5, 183.5 / 100.1
   * - Pins moved
     - 20 (against release 1.1)
     - 0 (abstract byte-identical to release 1.2's)
   * - Static IR drop (estimate)
     - 1.12% VDD, 1.03% VSS
     - 1.12% VDD, 1.03% VSS
   * - Logic cells (sign-off ``size``)
     - 32,493
     - 32,493
   * - Faults of the own checks
     - 24
     - 26

What went unchecked: the DRC deck is sampled by sign-off (38 of 187 windows). The ECO's
retry on DRT-1231 did not run. The top bench still runs only ``LANE_CHANNELS`` = 4. The
flow's two-corner FF optimism (``doc/flow.rst``, Repair margins) was measured on release
1.2's layout only.

Release 1.2
-----------

Release 1.2 gates each SRAM macro's clock with its own chip enable (``closure_1.2.rst``).
``git clone`` of commit 626ff46 into a fresh folder, with ``build/`` a link to an empty
folder, then ``make THREADS=8`` built the block from synthesis to GDS. While the route stage
ran, the checkout was fast-forwarded to commit 9943cb5, which changes only the committed
views, the README, the integration notes and a run record; every later stage's stamp,
which hashes the flow's inputs, matched. The tree and the routed database came out
byte-identical to those of the working-area build, and the final DEF and netlist
byte-identical to build ``flow_e``. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran
the project's own checks, wrote the views (all nine byte-identical to the committed ones)
and ran sign-off::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  power        4 of 4 items passed, 311 s
    PASS  drc          3 of 3 items passed, 421 s
    PASS  faults       24 of 24 items passed, 1158 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roia: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` is renewed from that run. The release bars were judged on the same
build with ``make release``, started beside the sign-off run once the views were written::

    signoff run signoff/roia.toml -D build=build/flow --release --out build/flow/release

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  faults       24 of 24 items passed, 1147 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS roia: 31 passed; not applicable: frozen, antenna, levels

The two runs ended within a minute of each other, so which copy of ``runs/signoff.csv``
the release run's ``record`` check read was not established.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, SS
     - +14.4 ps
     - +34.0 ps
   * - Hold slack
     - +8.2 ps (SS), +8.6 ps (FF)
     - +9.2 ps (SS), +8.5 ps (FF)
   * - Sign-off ``power``, full load (estimate)
     - 51.1 mW
     - 46.0 mW
   * - Standard cells, full / quarter / idle
     - 11.36 / 4.04 / 1.19 mW
     - 11.51 / 3.95 / 1.03 mW
   * - Block with SRAM Liberty, full / quarter / idle (estimate)
     - 39.57 / 32.24 / 29.38 mW
     - 34.50 / 11.15 / 2.32 mW
   * - Block ratios, idle / quarter (estimate)
     - 74.25% / 81.47%
     - 6.72% / 32.32%
   * - SRAM clock pins behind a gate
     - 0 of 10
     - 10 of 10
   * - SRAM clock pins within 10 ps of release 1.1 (SS and FF)
     - 
     - 9 of 10 (``u_packer.u_buffer_0`` +24.7 ps at SS)
   * - Static IR drop (estimate)
     - 1.19% VDD, 1.09% VSS
     - 1.12% VDD, 1.03% VSS
   * - Logic cells (sign-off ``size``)
     - 32,135
     - 32,493
   * - Faults of the own checks
     - 19
     - 24

What went unchecked: the SRAM clock latency target is open for one pin (above). The
DRC deck is sampled by sign-off. ``make check-top`` inside ``make signoff`` ran before
``--record`` renewed ``runs/signoff.csv``, so it drew release 1.1's 51.11 mW per instance;
run again on the renewed file (46.01 mW) it passed with 0.278% VDD and 0.660% VSS at the
pins. The ECO's retry on DRT-1231 did not run. The top bench still runs only
``LANE_CHANNELS`` = 4.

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
