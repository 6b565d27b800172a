First placement
===============

The full block at ``LANE_CHANNELS`` 4 went through synthesis, floorplan, power grid,
scan insertion and timing-driven placement (``make place`` at commit 630141d, eight
threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS at SS, ideal clocks
     - +21.1 ps / 0
   * - Same, with global-route parasitics (side run)
     - +8.6 ps / 0
   * - Placed cell area
     - 9,049 um2 (55% of the core with macros)
   * - Instances
     - 37,695
   * - SLVT share (``scripts/check_cells.tcl``)
     - 14.71% (5,088 of 34,581 cells)
   * - Flops behind clock gates (same script)
     - 99.48% (3,851 of 3,871)
   * - Global-route overflow (side run)
     - 0, usage 15.6% (M2 33%, M3 31%)

The worst endpoints are the feature input (``feat_valid`` through nine levels into the
loader's ready register, +21.1 ps against its 500 ps budget), the loader's beat counter
(+37 ps), and the lane column stage (about +79 ps). The replay loop is not among them.

An earlier placement of the same RTL, whose settings were not kept, read -152.7 ps on
``u_interpolate.u_lane1.out_sample[95]`` (lane column stage, SLVT cells throughout). We
did not keep enough of that run to say which setting made the difference, so it is only
noted here.

Density in 6 um bins: 50 to 68% in the logic, up to 80% along the west edge where the
feature-pin input buffers sit, 25 to 62% in the band between the bank rows, and about 1%
(taps only) in the pin channels. The 20 flops outside clock gates are the synchronizers
and reset synchronizers, which must see the other domain while their unit is idle.

Not done at this stage: hold repair (after the clock tree), routing, and any sign-off
timing with extracted parasitics.
