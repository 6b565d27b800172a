Power of the signed-off layout
==============================

We ran the project's power ratio script on the signed-off layout of build flow2 (netlist,
database and extracted parasitics of ``make BUILD=build/flow2 final``), with the scripts and
bench of commit fda870b::

    NETLIST=build/flow2/results/final.v ODB=build/flow2/results/final.odb \
      SPEF=build/flow2/results/final.spef THREADS=4 scripts/power_ratio.sh

The script builds the final netlist with the bench in Verilator, runs ``test=workload``,
``test=quarter`` and ``test=idle``, each of which must pass on the netlist, and cuts each
activity dump to its steady-state window. OpenROAD then reads the database, the functional
SDC and ``final.spef`` with the SS Liberty (0.63 V, 100 C) and gives the power without the
SRAM macros. The activity annotated 100% of the 125,543 pins in all three runs. The run ended
with ``POWER PASS``::

    FIGURE power_workload_mw 11.3556
    FIGURE power_quarter_mw 4.0391
    FIGURE power_idle_mw 1.1912
    FIGURE idle_ratio_pct 10.49
    FIGURE quarter_ratio_pct 35.57

Standard cells
--------------

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run
     - Window (ns)
     - Transfers in the window
     - Standard cells (mW)
     - Leakage (mW)
     - Share of full load
     - Target
   * - Full load
     - ``test=workload``
     - 1,771.0 to 4,907.0 (3,136)
     - 20 descriptors, 4 batches, 39 APB
     - 11.356
     - 0.517
     -
     -
   * - Quarter load
     - ``test=quarter``
     - 3,847.0 to 13,255.0 (9,408, 24 intervals of 392 cycles)
     - 24 descriptors, 3 batches
     - 4.039
     - 0.572
     - 35.57%
     - at most 40%, met
   * - Idle
     - ``test=idle``
     - 676.3 to 4,156.3 (3,480)
     - none
     - 1.191
     - 0.723
     - 10.49%
     - at most 15%, met

At full load the sequential cells take 3.449 mW, the combinational cells 5.035 mW and the
clock network 2.872 mW. In idle, 0.723 mW of the 1.191 mW is leakage (0.508 mW of it in the
4,678 SLVT cells), and 0.454 mW goes to the 64 clock-tree buffers ahead of the clock gates.
Besides those, only the 20 synchronizer flops and the clock pins of the gates switch. The
figures repeat those in the record of the signed-off run.

SRAM macros
-----------

The SRAM figure comes from the ``power`` check of a whole sign-off run on the same layout
(``signoff run signoff/roia.toml -D build=build/flow2``, SIGNOFF PASS). That check runs
``test=workload`` over the same window at SS on parasitics that it extracts afresh. It rests
on the SRAMs' typical-only Liberty and on the specification's per-macro figures, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure, full load at SS
     - mW
   * - Block total
     - 51.11
   * - Standard cells
     - 11.39
   * - SRAMs, estimate
     - 39.73
   * - of which the SRAM Liberty (26.92 internal, nearly all clock-pin energy)
     - 28.53
   * - of which the specification's per-macro figures (8 x 1.0 + 2 x 1.6)
     - 11.20

The standard-cell part differs from the script's 11.36 mW by 0.3%, because sign-off extracts
its own parasitics and annotates 124,865 pins.

The SRAM clock pins hang on the free-running ``core_clk`` tree, not behind a clock gate, so
SRAM power does not fall in idle. The script's sessions show it, with the SRAM Liberty part at
28.21 mW at full load, 28.20 mW at quarter load and 28.19 mW in idle. Counted in with the
per-macro figures, idle would be 79.9% and quarter load 85.6% of full load (estimates). The
targets count standard cells only, as the specification defines them.

Release build
-------------

The closure run of commit 8011aa8 (``make signoff`` from an empty build folder, whose final
DEF and netlist equal those of build flow2) ran the same script through ``make own-checks``
and printed the same five figures and ``POWER PASS``.

Not checked
-----------

- Glitch power. The activity comes from zero-delay simulation.
- SRAM power at SS. The macros have only a typical view, and the per-macro figures are the
  specification's, not measured.
- Power at TT and FF, in scan shift, and at ``LANE_CHANNELS`` 2.
- Dynamic supply drop. Sign-off's drop is static at the full-load power.
