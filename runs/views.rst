Hand-off views for release 1.1
==============================

Release 1.0 handed the NPU top one Liberty model per corner, written by OpenSTA's
``write_timing_model``, and an abstract LEF whose supply pins a stock top grid could not
reach. This record covers the two repairs. The layout is unchanged: every figure below
comes from the signed-off layout (the closure build of commit 8011aa8), with the view
code of commit 906c0ae.

Liberty models
--------------

``write_timing_model`` keeps the late figure of each clock-to-output arc only, and it
moves the SDC's derates aside while it measures, so the 1.0 models had neither an early
arc nor the 5% OCV. On the new check below, a model whose early file holds the late arcs
(the 1.0 shape, fault ``late_only_model``) is optimistic on output hold by up to 44.6 ps
at SS::

    FAIL apb_prdata[0] hold rise: model optimistic by 44.5950 ps (block 294.8901, model 339.4851)
    check-views SS model: FAIL, 220 problems

The 1.0 late arcs were also short of the block's late timing, for example ``crop_valid``
at 5.76 fF: 642.5 ps in ``roia_SS.lib`` of 1.0 against 658.3 ps with OCV.

``flow/views.tcl`` now writes the models itself from the block's STA, one OpenROAD session
a corner: final database, extracted parasitics, the functional SDC view with its derates,
and each data port at zero delay against the clock of its budget. For every output it
takes the early and late arrival and slew at eight loads, and for every input the worst
setup and hold requirement against its clock. The early file holds the early
clock-to-output arcs, the late file the late ones, and both hold the same setup and hold
requirements and the clock insertion at the registers. Three traps showed on the way:

- OpenSTA keeps the reduced parasitics of a port's net from the first load it was timed
  with. Sweeping the load in one session gave ``crop_valid`` 657.30 ps at 5 fF after a
  first pass at 1.44 fF, against 659.40 ps from a fresh session. The parasitics are now
  read again for each load.
- OpenSTA counts a driving pin's Liberty capacitance into the load. With the output pins'
  internal net capacitance in the model, ``desc_ready`` (1.86 fF) read 5.3 ps pessimistic
  on setup and 3.7 ps optimistic on hold. The output pins now carry no capacitance, since
  the arcs already count the block's side of the net.
- A model pin is a lumped capacitance, so the top's driver reaches it in a different time
  than the block's extracted port net. Counted from the port's first load pin, setup came
  out up to 1.39 ps optimistic (``apb_paddr[3]``, a long port net) and hold up to 0.36 ps.
  Each input figure now carries 2 ps.

Figures are rounded outward to 0.1 fs. ``make check-views`` then passed at every corner,
1,396 slacks each, with the largest pessimism of each kind as follows. The release 1.1
build (``release.rst``) gave the same figures and byte-identical models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Output arcs (ps)
     - Input setup (ps)
     - Input hold (ps)
   * - SS
     - 0.001
     - 1.933
     - 2.830
   * - TT
     - 0.001
     - 1.930
     - 3.004
   * - FF
     - 0.001
     - 1.925
     - 3.086

Supply connection
-----------------

The block's M9 pins end 2.151 um inside its outline, and pdngen stops a top's M9 straps
2 um short of any instance pin, so a top grid on M8 and M9 never touches them. A trial with
the pins drawn to the outline (an edited copy of the LEF) gave the same gap, at the
outline, and a macro grid with M9 straps over the block gave no shapes at all
(PDN-0232). A top core grid with Pad straps, and a macro grid on the block with only
``add_pdn_connect -layers {M9 Pad}``, connected both nets in R0 and MY on the committed
LEF, so the layout stays as signed off.

PSM draws each instance's current through one node, so its figure depends on where the
Pad straps cross the pins. With Pad straps at a 10.8 um pitch the VDD drop read 0.08% to
1.35% over four offsets. ``scripts/check_top.tcl`` therefore lays the Pad straps over the
block's own M8 straps, where each V9 sits on a V8 stack, and reads 0.31% on VDD and 0.73%
on VSS for each instance at 51.11 mW, against the share of 0.81% and 0.91% that the block
leaves the top. Fault ``vss_pins_on_m8`` (the VSS pins moved to M8 in a copy of the LEF)
fails it with ``FAIL VSS grid does not reach every instance (PSM-0069)``.

Not checked
-----------

- No top with the models was timed flat against two instances of the netlist.
- The Pad and V9 resistances are assumed (the kit gives none), and nothing above the Pad
  straps (bumps, package) is in the drop.
- The models were compared with the block at the SDC's port conditions only: a BUFx2 on
  each input and 5 fF on each output. Between the table's loads the arcs are interpolated.
