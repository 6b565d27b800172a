Signed-off run
==============

``make BUILD=build/flow2 THREADS=8 final`` rebuilt the block from synthesis with the RTL
of commit 7188666 (``crop_last`` qualified with ``crop_valid``) and the flow of commit
f79fd44, and ``signoff run signoff/roia.toml -D build=build/flow2 --record`` judged it.
A first whole run, on the layout of the RTL before that change, had failed three checks:
``rtl`` (``crop_last`` differed from the RTL, as expected), ``structure`` (fourteen APB
input bits that the register map ignores were not listed) and ``record`` (no
``runs/signoff.csv`` yet). The second run gave::

    SIGNOFF PASS roia: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2, design)
   * - placement
     - 363 s
     - +19.6 (ideal clocks)
     -
     - 8,972
   * - clock tree and repair
     - 64 s
     - +25.8
     - +9.0
     - 9,188
   * - global route and repair
     - (in route)
     - +13.7
     - +10.0
     - 9,191
   * - detailed route (0 violations)
     - 1,176 s
     -
     -
     -
   * - ECO (49 slew, capacitance and fanout items found)
     - 744 s
     - +14.4
     - +9.4
     - 9,195

Sign-off's own figures from that run (extracted parasitics, 5% OCV, 10% on the SRAMs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +14.4 / +161 / +246 ps
   * - Hold slack, ``func``, SS / FF
     - +8.2 / +8.6 ps
   * - Setup slack, ``shift``, SS
     - +779 ps
   * - Clock latency and skew (SS)
     - 292 ps, 46 ps
   * - Port registers from the mean arrival, ``core_clk`` SS
     - 26.7 ps (limit 50)
   * - Clock-pin slew at TT
     - 25.8 ps (limit 60)
   * - Power, workload, SS
     - 51.1 mW, of which 39.7 mW in the SRAMs (estimate)
   * - Static IR drop
     - 1.19% (7.5 mV), estimate (SRAM power as the specification gives it)
   * - DRC, router and LVS
     - 0 violations (the SRAMs have no layout and are taken as their LEF)
   * - Coverage
     - 100% of lines, 98.1% of branches
   * - Mutants
     - 90% of 30, 95% of 20 in control logic

The project's own checks on the same final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_cells.tcl``
     - SLVT 13.09% of cells (4,678 of 35,725), 99.48% of flops behind clock gates
   * - ``scripts/scan_shift.sh`` on ``final.v``
     - all eight chains pass (lengths 517 and 518 on ``core_clk``, 249 on ``apb_clk``)
   * - ``scripts/power_ratio.sh`` with ``final.spef``
     - full load 11.36 mW, quarter load 4.04 mW (35.57%), idle 1.19 mW (10.49%),
       standard cells only, 100% of pins annotated
   * - ``scripts/check_floorplan.tcl`` on ``final.odb``
     - passed (52.27% utilization of the synthesized cells, aspect 1.588)
   * - ``scripts/four_state.sh``
     - passed

Idle power is mostly leakage: on the placed netlist the SLVT cells gave three quarters of
it, and only the 20 synchronizer flops and the clock inputs of the gates switch. The
quarter-load ratio has 4.4 points of margin. The SRAM power is outside both ratios, as the
specification defines them; the SRAM clock pins take the free clock, so counted in, idle
would be near 80% of full load.
