Clock tree: where the SRAM clock pins hang
==========================================

The tree is built on M5 wire parasitics (the platform's default estimate is 51 ohm/um,
M5 has about 19) with LVT BUFx12 and BUFx8. The open question was the SRAM clock pins.
The fakeram inputs need about 50 ps of hold and each clock pin carries 25 fF. We
disconnected them for the build and tried several hook-ups on the same placed
database (scratch scripts, not kept; figures at SS unless marked).

.. list-table::
   :header-rows: 1

   * - Hook-up
     - SRAM latency (ps)
     - Hold endpoints before repair
     - Cells added by repair
     - Setup WNS after (ps)
   * - nearest ungated leaf, BUFx4 at the SRAM
     - 257 to 441
     - 1,101
     - 2,394
     - +19.2
   * - register-tree trunk, BUFx4 at the SRAM
     - 423 to 529
     - 1,419
     - 4,446
     - +15.0
   * - a net about 150 ps ahead of the flops' mean, BUFx12 at the SRAM only
     -
     - 543
     - 717
     - +17.5 (the tree's mean rose 22 ps)
   * - same net, BUFx12 at its driver only
     - 138 to 264
     - 533
     - 1,158
     - +21.9, but clock-pin slew 167 ps at TT (limit 60)
   * - same net, BUFx12 at the driver and at the pin (adopted)
     - 160 to 254
     - 533
     - 1,158 (+0.9% area)
     - +21.9, slew 43 ps

SRAMs clocked at or after the flops cost thousands of hold buffers at their inputs.
Clocking them 70 to 160 ps early costs none there, because the flop-to-SRAM paths had
235 ps or more of setup slack at placement, and the SRAM read paths gain the same amount.
The hold buffers that remain sit on the scan shift paths (QN to SI) and on the stream
inputs, whose minimum input delay of 0 against the mean arrival loses about 10% of the
insertion delay to the 5% derates. A second ``clock_tree_synthesis -clk_nets`` run for
the SRAM nets alone stopped with CTS-0065 and was dropped.

With the adopted tree the flops' mean latency is 324 ps at SS (32 ps of skew) and
184 ps at FF (21 ps).
