Worst paths at sign-off
=======================

These excerpts come from sign-off's timing reports (``timing/func/SS/setup.rpt``,
``timing/func/SS/hold.rpt`` and ``timing/func/FF/hold.rpt`` under the run's output
folder) of the run named in the README's target table. Delays are in ns. Slow corner
with 5% OCV, extracted parasitics, 30 ps setup and 8 ps hold uncertainty.

Setup, ``func``, SS: +14.4 ps
-----------------------------

The five worst ``core_clk`` endpoints are all lane 1 accumulator bits (``step_sum`` and
``step_carry`` bits 23 to 25, +14.4 to +24.7 ps), and all start at the read unit's
corner valid register. The worst one::

    Startpoint: u_interpolate.u_gather.u_read1.corner_valid$_SDFF_PN0_
    Endpoint: u_interpolate.u_lane1.step_sum[24]$_DFF_P_
      0.3119 ^ u_interpolate.u_gather.u_read1.corner_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      0.3874 ^ .../QN (SDFHx1_ASAP7_75t_L)
      0.4197 ^ place2318/Y (BUFx6f_ASAP7_75t_L)      fanout 15
      0.5298 ^ place2317/Y (BUFx2_ASAP7_75t_L)       fanout 12
      0.5799 v _55204_/Y (NOR2x1_ASAP7_75t_SL)
      0.6302 v place1737/Y (BUFx10_ASAP7_75t_L)      fanout 60, 56 fF
      0.8106 v _41224_/Y (AND2x2_ASAP7_75t_R)        0.180 ns, incl. the long wire
      0.8633 v _41225_/Y (MAJx2_ASAP7_75t_R)
      ... 8 cells of the carry-save adder (MAJ, XOR, XNOR, AO) ...
      1.2021 ^ u_interpolate.u_lane1.step_sum[24]$_DFF_P_/D
      1.2584   capture clock at the register (lane 1 gated clock)
      0.0144   slack (MET)

The path has 16 cells after the clock pin: two repair buffers, the isolation enable
(NOR2), a buffer that drives 60 isolation AND gates, and the multiply-add. Its shape is
the one the requirements predict: the operand isolation enable derives from the grant
and sits in front of the multiplier. Two things limit it. The enable reaches 60 gates
spread over lane 1 from one BUFx10, so the AND2 sees 180 ps, mostly wire. The launch
register is on the gather's gated clock, which arrives 53 ps later than the lane 1
gated clock at the capture register (0.3119 against 0.2584), and that skew works
against this path.

What we would try next: duplicate the corner valid register once per half of the lane,
placed next to its AND gates, so that no net drives more than about 30 isolation
gates; and pull the gather's clock gate forward (a useful-skew buffer on the lane 1
gated branch, inserted by ``insert_buffer -load_pins`` after the tree). Either
should give back 30 to 50 ps. Neither is needed to sign off, so the RTL and the flow
were left as they are.

Hold, ``func``, SS: +8.2 ps
---------------------------

::

    Startpoint: scan_in[6] (input port clocked by core_clk)
    Endpoint: u_box_queue.queue_entry[111]$_DFFE_PP_ (pin SI)
      0.2701   input external delay (0 ns, referred to a port register's clock)
      0.2756 v scan_in[6] (in)
      0.3105 v input2643/Y (BUFx2_ASAP7_75t_L)
      0.3328 v u_box_queue.queue_entry[111]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      0.3246   data required time (clock at 0.3116, 8 ps uncertainty, 5 ps hold)
      0.0082   slack (MET)

A scan input reaches the first flop of chain 6 through its port buffer only. The path
is timed in ``func`` as well, since ``scan_en`` at 0 leaves the scan pin's hold
check in place. It has two cells, and its margin is the flow's hold margin. The box
queue's clock arrives 41 ps later than the packer's drain clock that the input delay
is referred to.

Hold, ``func``, FF: +8.6 ps
---------------------------

::

    Startpoint: feat_data[7] (input port clocked by core_clk)
    Endpoint: u_loader.wr_data[7]$_DFF_P_
      0.1562   input external delay (0 ns, referred to a port register's clock)
      0.1598 v feat_data[7] (in)
      0.1729 v hold3684/Y (BUFx2_ASAP7_75t_R)
      0.1857 v hold2965/Y (BUFx2_ASAP7_75t_R)
      0.1963 v input2613/Y (BUFx2_ASAP7_75t_L)
      0.2084 v hold2966/Y (BUFx2_ASAP7_75t_R)
      0.2086 v u_loader.wr_data[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.2000   data required time (clock at 0.1860, 8 ps uncertainty, 6 ps hold)
      0.0086   slack (MET)

The feature inputs have a minimum input delay of 0 ns, so their hold is set by the
loader's clock arriving 30 ps after the reference register's, and the flow added three
hold buffers to each. The other worst FF endpoints (+9.3 to +9.8 ps) are the same
kind: a scan input, a stepper register into the loader's write data, and a status
counter into the status crossing's hold register.

Every hold endpoint ends within the 10 ps hold margin that the flow repairs to, so the
worst hold slack is the repair margin and not a path's limit. What we would try next
is a margin of 15 ps in the clock tree and ECO stages. It costs hold buffers on the
feature inputs, which have setup to spare (the input budget of ``feat_*`` is 0.5 ns).
