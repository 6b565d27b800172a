Release 1.2 closure: the gated SRAM clock branch
================================================

Release 1.2 puts one ``roia_clock_gate`` in front of each SRAM macro's clock pin. The RTL
change passed every bench run and the RTL checks before the flow was touched. The
question for the flow was where the gate sits in the macro's early clock branch, and how
each macro pin keeps its release 1.1 latency within 10 ps at SS and FF, so that hold at
the macro inputs and the read path keep their margins. Every run below starts from the
same placed database of the gated RTL (``make`` at ``THREADS`` = 8), and every latency is
``make clock-report``'s figure on the routed layout (midway between early and late, one
corner a session) against ``runs/clock_macros_1.1.txt``, unless marked as this stage's
estimate.

Where the gate sits
-------------------

The first hook-up kept release 1.1's two buffers and put the gate between them, beside
the macro pin. With that branch the earliest banks needed a tap about 50 ps after the
clock port at SS, and the stage stopped with "no tap arrives before 49.4 ps for
u_window_banks.g_bank[2]". The gate therefore takes the place of the buffer at the tap:
it sits beside the tap net's driver and drives the long wire, and the BUFx12 beside the
pin drives the pin's 25 fF.

Picking the tap
---------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tap choice
     - Routed latency against release 1.1, SS (ps)
     - FF (ps)
     - Outcome
   * - 1
     - nearest tap, then taps within 20 um more of wire, on this stage's estimate against
       release 1.1's estimate, both corners
     - -6.0 to +16.2, four pins over 10
     - -4.7 to +5.2
     - kept; the four late pins need a trim
   * - 2
     - any tap, with the chain delay corrected by a fitted delay per um of wire, on the
       fast corner's estimate alone, 3 ps early
     - -27.6 to +21.8 (global route)
     - -21.5 to +7.6
     - dropped; far taps came out up to 29 ps faster than estimated
   * - 3
     - both corners, estimate corrected by a fit of trials 1 and 2 (19.3 ps + 0.247 ps/um
       at SS), aiming 7 ps early
     - predicted -20 to +17 at the tree stage
     - 
     - dropped before routing; the fit leaves 7 ps of scatter at SS
   * - 1 + trim
     - trial 1's taps; the ECO stage sizes each pin buffer on extracted parasitics
     - see below
     - see below
     - adopted

Placement parasitics overstate the gate's wire. Against the routed layouts of trials 1 and
2, this stage's estimate was 23 to 60 ps high at SS and 10 to 29 ps high at FF, more for
the longer wires, and a straight-line fit left 7 ps (SS) and 4 ps (FF) of scatter. No
tap choice made on the estimate can hold ten pins within 10 ps. Trial 1 came closest,
because its wires are the shortest. The late pins of trial 1 were::

    MACRO u_packer.u_buffer_0.u_macro/clk SS 212.6 ps, slew 29.2 ps, fed by ICGx2_ASAP7_75t_L, +10.4 ps against 202.2
    MACRO u_window_banks.g_bank[1].u_bank.u_macro/clk SS 196.2 ps, slew 28.7 ps, fed by ICGx2_ASAP7_75t_L, +10.7 ps against 185.5
    MACRO u_window_banks.g_bank[2].u_bank.u_macro/clk SS 162.0 ps, slew 28.4 ps, fed by ICGx2_ASAP7_75t_L, +10.8 ps against 151.2
    MACRO u_window_banks.g_bank[6].u_bank.u_macro/clk SS 155.8 ps, slew 29.3 ps, fed by ICGx2_ASAP7_75t_L, +16.2 ps against 139.6

The trim therefore moved to the ECO stage, where the extracted parasitics give the same
latency as the clock report (212.6 and 115.5 ps for ``u_packer.u_buffer_0`` in both). On
trial 1's layout, the size of that pin's buffer moved it from 206.8 ps (BUFx16f) to
222.2 ps (BUFx5) at SS and from 112.8 to 118.7 ps at FF, with the pin's slew at SS from
24 to 53 ps.

Adopted layout
--------------

The adopted flow is trial 1's tree with the ECO trim, run at commit 626ff46 (builds
``flow_d`` and ``flow_e`` of the working area, whose final DEF and netlist are
byte-identical; ``flow_e`` routes the ECO with the flow's layer settings, which changed
nothing). The ECO stage found::

    found: setup 29.1 ps, hold 2.6 ps, 0 slew, capacitance or fanout violations, 9 SRAM clock pins off release 1.1
    ECO: repaired, 68 nets routed again, router violations 0

It added 25 hold buffers (the FF hold of 2.6 ps is under the 10 ps repair margin) and
resized nine pin buffers. On the routed result, ``make clock-report`` gave:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin buffer
     - SS (ps)
     - against 1.1
     - FF (ps)
     - against 1.1
     - Slew at TT (ps)
   * - ``u_packer.u_buffer_0``
     - BUFx12f
     - 226.9
     - +24.7
     - 124.7
     - +9.9
     - 19.8
   * - ``u_packer.u_buffer_1``
     - BUFx12f
     - 195.2
     - +1.7
     - 105.8
     - -2.1
     - 19.1
   * - ``g_bank[0]``
     - BUFx24
     - 186.7
     - +2.7
     - 101.1
     - -3.0
     - 17.9
   * - ``g_bank[1]``
     - BUFx12f
     - 191.3
     - +5.8
     - 104.3
     - -1.1
     - 19.1
   * - ``g_bank[2]``
     - BUFx12f
     - 155.6
     - +4.4
     - 82.8
     - -1.0
     - 19.0
   * - ``g_bank[3]``
     - BUFx12
     - 201.7
     - +2.9
     - 109.9
     - -2.1
     - 20.5
   * - ``g_bank[4]``
     - BUFx12f
     - 174.9
     - +1.2
     - 95.4
     - -1.0
     - 20.3
   * - ``g_bank[5]``
     - BUFx8
     - 175.1
     - +1.5
     - 95.2
     - -1.1
     - 25.2
   * - ``g_bank[6]``
     - BUFx12f
     - 148.8
     - +9.2
     - 76.7
     - +1.5
     - 19.8
   * - ``g_bank[7]``
     - BUFx8
     - 182.7
     - -1.4
     - 98.6
     - -2.3
     - 25.1

Nine pins are within 10 ps of release 1.1 at SS and FF. ``u_packer.u_buffer_0`` is not:
the trim gave it a BUFx12f for a predicted 2.9 ps, but routing the gate's 110 um wire again
to the new buffer's pin made it 22 ps slower at SS. This target stays open with that figure
after three approaches (tap choice on the estimate, on a corrected estimate, and the trim).
A second trim round after the ECO's routing, or a trim that keeps the gate's wire, are
the next things to try. The pin's lead on the registers is still 68 ps at SS (226.9
against a mean of 294.8 ps), so its hold and read path keep margin, and sign-off timing
passes (below).

The registers' mean latency is 294.8 ps at SS and 170.6 ps at FF (292.1 and 168.1 in
release 1.1), with 37.8 and 22.8 ps of skew.

Timing and power
----------------

``signoff run signoff/roia.toml -D build=build/flow_d --only slack,clocks,electrical,sdc,constrained,exceptions,power,ir``
passed every item. The SRAM gates' gating checks pass with the batch buffers' read enable,
which runs from ``flight_valid`` through the FIFO room and the empty-slot compare, at
84.4 ps of setup slack at SS (``u_packer.u_buffer_1``'s gate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial 1 (no trim)
     - Adopted
   * - Setup slack, SS
     - +14.4 ps
     - +35.7 ps
     - +34.0 ps
   * - Hold slack, worst corner
     - +8.2 ps (SS)
     - +0.2 ps (FF)
     - +8.5 ps (FF)
   * - Sign-off ``power`` (full load)
     - 51.1 mW
     - 46.0 mW
     - 46.0 mW (estimate)
   * - Static IR drop
     - 1.19%
     -
     - 1.12% (estimate)
   * - SRAM clock pins behind a gate
     - 0 of 10
     - 10 of 10
     - 10 of 10

Trial 2's ECO stopped in detailed routing with "Pin u_interpolate.u_gather.u_read1.issue_fy[4]$_DFFE_PP_/SE
does not have access point" (DRT-1231), on a net it had not touched. The ECO stage now
routes the nets of such pins again from scratch and runs the router once more, up to
three times; the adopted run did not need it, so that path is untried.

Trial 1's hold of +0.2 ps at FF (``scan_in[5]`` to a scan input) was 2.4 ps below the flow's
own figure, so the ECO stage now mends any hold slack under the repair margin.

What was not checked here: DRC, LVS and the faults ran only in the sign-off run of the
release (run record Release 1.2).
