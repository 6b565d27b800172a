Release 1.4 closure: status copies, the 1.6:1 die
=================================================

Release 1.4 changes the RTL for two status-copy defects and lays the block out again in a
die of the specification's 1.6:1 at the frozen die area. Unless marked otherwise, the
layouts below were built by ``make THREADS=8`` from an empty build folder.

Status copies
-------------

A ``FLUSH`` on an empty block read ``STATUS`` as ``08``, then ``04`` (``BUSY`` alone), then
``00``. The stepper's busy term held ``flush_pending``, which is high for one core cycle
after every flush request whether or not the batch has a slot, and the status crossing
sent that pulse as a copy. The packer's busy already covers every slot of an open batch,
so the term is gone (c8ed8b3).

``WINDOWS`` and ``BATCHES`` reached the registers one copy after the status bit of the same
event. The loader set ``WINDOW_LOADED`` and its ``window_done`` pulse at one edge and the
counter counted the pulse at the next, and the packer dropped ``BUSY`` with ``crop_valid``
at the edge that took word 255 and counted ``free_pulse`` one edge later. A status change
starts a copy at the next edge, with the counters as they stood before that edge, so the
count followed one four-phase handshake later. Now the loader counts ``WINDOWS`` on the
write of beat 511, the edge that sets ``WINDOW_LOADED``, and the packer's busy holds
``free_pulse``, so ``BUSY`` falls at the edge at which ``BATCHES`` counts. The interface's
copy timing is unchanged, since each copy still starts at the edge after a change. The
bound monitor of ``tb/rtl_checks.sh`` counts the edges from the port transfer:

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.3 RTL
     - Release 1.4 RTL
   * - 512th beat taken
     - ``WINDOW_LOADED`` 1 edge later, ``WINDOWS`` 2
     - both 1 edge later
   * - Word 255 taken
     - ``BUSY`` 0 edges later, ``BATCHES`` 1
     - both 1 edge later

The bench run ``status_copies`` reads ``STATUS`` 40 times after each of six flushes on a
block that never had a box, and then reads ``STATUS`` and the counter in twelve pairs
across 12 window loads and 12 final words. On the release 1.3 RTL (a82a861) it failed
with 42 errors, 18 of them on the empty flushes and one in each of the 24 events::

    STATUS reads 00000004 in read 2 after flush 0 with no slot, expected 00000000 or 00000008 (BUSY 1)
    window trial 0 (offset 0): WINDOWS reads 0 in read 3, after STATUS read 2 showed 00000002, expected 1
    batch trial 0 (offset 3): BATCHES reads 0 in read 3, after STATUS read 2 showed 00000000, expected 1
    BENCH FAIL: test status_copies, 42 errors

On the release 1.4 RTL it passes (``6 flushes with no slot: ... BUSY in 0 of 240 reads``,
``BENCH PASS``) in 40 us of simulated time. The two parts were first written as two runs,
which sign-off's design check refused (``bench/runs: 13 runs (at most 12)``), so they are
one run. The eleven other runs give the same output as before. Mutants: the same three
survivors (15, 18, 95) as in release 1.3.

Outline
-------

The die of releases 1.0 to 1.3 was 165.564 x 105.84 um, 1.564:1, while the floorplan
check held the core's ratio (161.244 x 101.52 um, 1.588) to 1.6 +-0.02. The check now
measures the die and compares it with the outline.

The first 1.6:1 die (0674b17) took the width on the two-site grid and the height to the
nanometre, 167.4 x 104.678 um. Its layout closed (below), but ``make pin-report`` on it
found no origin for MX and R180 that puts the block on the site grid with the west and
east pins on their M4 tracks::

    GRID MX x 0.000 + n * 0.432, y none

Such an origin exists only when the height is on a 0.006 um grid. ``make outline`` now
picks, within 0.15 um2 of the frozen die area, the width on the two-site grid and the
height on that grid nearest 1.6:1, and keeps the core height at 47 x 2.16 um::

    die               167.508 x 104.610 um, 17523.0 um2, aspect 1.601
    core              163.188 x 101.520 um, 16566.8 um2
    utilization         52.35 %
    core margins        2.160 west, 2.160 east, 2.160 south, 0.930 north

A core of 46 x 2.16 um (99.36 um) would have kept a 2.16 um north margin but narrowed the
band between the bank rows, which holds the gather, from 17.52 to 15.36 um, so we kept
the height. Every macro keeps its y, the banks move 0.108 um east with the spine and the
batch buffers 1.944 um east with the core edge. The 67 crop pins move 1.944 um east with
the east edge, and every other pin keeps its position (``make pin-table``). The fault
``die_at_release_1_3_aspect`` puts the old die around the same core and is caught with
``die aspect 1.564``.

Layout
------

Both layouts ran the flow of release 1.3 unchanged, with the fitted clock wire estimates
of ``runs/closure_1.3.rst``. The macros moved by at most 1.944 um, and the estimates held.
On the adopted layout the tree stage trimmed every SRAM clock branch to within 4.3 ps of its
aim on the estimate, and in both layouts the ECO's trim rounds brought each pin within
7.9 ps of release 1.1 at SS and FF. Figures from the flow's reports
(``reports/`` of each build), SS setup, SS hold and FF hold in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - 167.4 x 104.678 um die (0674b17)
     - 167.508 x 104.61 um die (b48cd64)
   * - Placement, setup
     - +23.3
     - +30.9
   * - Clock tree
     - +16.3, +13.9, +8.9
     - +17.8, +17.2, +8.6
   * - Routed, before the ECO
     - +20.7, +6.5, +6.6
     - +32.5, +9.9, +6.8
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - Final
     - +20.5, +10.7, +9.9
     - +32.4, +23.7, +9.1
   * - SRAM clock pins against release 1.1, worst at SS / FF
     - +4.4 / -7.9 (``u_buffer_0`` at FF)
     - +2.5 / -6.9 (``u_buffer_0`` at FF)
   * - Worst SRAM clock pin slew at TT
     - 36.8
     - 36.0

The ECO of the adopted layout found 52 slew, capacitance and fanout misses on the routed
extraction, against 4 on the first, and repaired them with its hold misses in 97 nets. Only
``u_packer.u_buffer_0``'s branch needed a second and third trim round.

The first layout was not signed off, because its die left MX and R180 without an origin on
the site grid. ``make views`` of it passed ``make check-views`` at every corner.
