======================================
ECO of release 1.0 into release 1.1
======================================

1. Change
=========

Release 1.1 changes one thing in the design: the identification register
reads 0x444E4D02, with the revision in its low byte (interface
specification, section 6.2). The four tests added for interface
specification section 8 found no fault, so no other RTL changed. The change
was made on the routed layouts of release 1.0 by the ECO stage (plan,
section 11).

The release base was rebuilt from commit 9177173 by ``make release-base``.
Its DEFs equal those of the release 1.0 runs byte for byte, as the following
hashes show.

==========  ================  ================
Level       Release 1.0 run   Rebuilt base
==========  ================  ================
partition   33361d66c543cc82  33361d66c543cc82
top         c86dd46db7f421c5  c86dd46db7f421c5
==========  ================  ================

2. Functional edits
===================

The equivalence check of the released synthesis against the new one found
two points that differ:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (2):
     u_regs.reg_rdata[0]$_DFFE_PP_:data, u_regs.reg_rdata[1]$_DFFE_PP_:data
   Verdict: NOT-EQUIVALENT (exit 1)

The new synthesis' cones of the two data inputs hold 16 cells whose
structure matches no net that the routed netlist carries, and 20 nets of
the cones were taken from the layout. Sweeping the released cones left six
cells with no load, five ``AO32x1`` and one ``AO221x1``, and each took the
place of a new cell of its master where it stands. So 10 cells were added
for the change and none removed. The partition's synthesis is equal to the
released one, and the stage left it unchanged: its DEF, netlist, SPEF and
timing views equal release 1.0's.

3. Timing edits
===============

With the functional edits made, repair at every mode and corner found one
net into ``u_bank2`` over the slew margin, and two ends under the 15 ps hold
margin, the worst at +8.2 ps:

.. code-block:: text

   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   8.209 |   0.000 | u_regs.reg_rdata\[1\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1 hold buffers.

The released cone had reached ``reg_rdata[1]`` through hold buffers, which
the sweep took out with it. In trial runs the repair padded ends that met
the margin narrowly as well: with no end under the margin it added 501
buffers for 666 such ends, and with two ends under it 287. The stage
therefore calls hold repair only below the margin, and mends only the ends
that miss.

4. Result
=========

The changes to the top are given in the following table, from the stage's
list (``reports/eco_changes.rpt``) and from sign-off's frozen check.

================  =====  ========================================================
Figure            Value  Content
================  =====  ========================================================
cells added       12     10 for the change, 1 slew buffer, 1 hold buffer
cells reused      6      swept cells that took a new cell's place
cells removed     0
cells resized     1      ``_21793_`` from ``INVx1_ASAP7_75t_R`` to the SLVT cell
cells moved       0
nets rerouted     45     by the stage; 59 by sign-off's count, which includes
                         neighbours that the router moved
================  =====  ========================================================

The top's timing after the ECO equals release 1.0's at sign-off: setup
+89.9 ps at SS and hold +17.7 ps at FF, on the same worst paths, and flat
timing gives the same slacks (record ``release_1.1``). The ECO's cells lie
on none of the worst paths. The slew buffer stands on the net into
``u_bank2/l0_req_id[0]``, which became the worst partition port budget, at
+71.2 ps against release 1.0's worst of +74.2 ps.

Sign-off's frozen check passed at the top on ports, pin shapes, pin order,
outline, placement and clock tree against the released DEF, and at the
partition on ports, netlist, clock tree and logic against the released
netlist. The ECO netlist was proved equal to the new synthesis in the stage
and by sign-off's equivalence check.

5. Checks seen to fail
======================

The following checks were each seen to fail once on a bad input, on scratch
copies outside the repository.

================================  ====================================================  ==========================================
Check                             Bad input                                             Failure
================================  ====================================================  ==========================================
ECO equivalence                   patch with the last changed point left out            ``NOT-EQUIVALENT (exit 1)``, difference at
                                  (``ECO_LEAVE_OUT=1``)                                 ``reg_rdata[1]``; the stage failed and
                                                                                        make deleted ``final.odb``
sign-off port buffers             first patch, which joined a new cell to the           ``1 ports meet logic with no buffer or pad
                                  ``reg_req`` port itself                               between: reg_req``
sign-off frozen, partition        released DEF as the start                             ``frozen.start is the final layout itself``
sign-off sdc, partition           input delay -max 300 on the request ports             ``[0, 0.3] ns ... (min at most 0, max at
                                                                                        least 0.35)``
routed utilization                DEF widened to 250 um, every second cell removed,     ``FAIL (47.79%)``, ``FAIL (48.17%)``,
                                  3,000 cells doubled                                   ``FAIL (53.27%)``
================================  ====================================================  ==========================================

The port buffer fault was fixed in the patch: an input port's value is
taken behind its port buffer. The partition's frozen start was changed to
the released netlist.

6. Timing edits on a spoiled constraint
=======================================

On a scratch copy, the partition went through the ECO stage with its
constraints spoiled by one line, which makes the hold budget of the
``tbl_wdata`` inputs 80 ps earlier than the plan gives:

.. code-block:: text

   set_input_delay {*}$station -min -80 [get_ports {tbl_wdata[*]}]

No functional edit was needed, and the stage repaired because timing showed
violations. Its results are given in the following table, at FF.

==========================  ===========  ================
Figure                      Before       After
==========================  ===========  ================
ends under the hold margin  111          0
worst hold slack            -44.7 ps     +15.7 ps
hold TNS                    -1,996.6 ps  0
cells added                              101 hold buffers
cells resized, moved                     0, 0
nets rerouted                            132
router DRC                               0
==========================  ===========  ================

A first spoiled copy raised the hold uncertainty from 10 to 35 ps, which
puts all 2,566 ends under the margin. One round of repair added 2,551
buffers and left hold TNS at -144.7 ps, so a change of that reach is not an
ECO.

7. Not checked
==============

Functional matching of the cones' internal nets against the layout was not
tried: a net is taken from the layout only where its structure equals a
released net's, so some of the 10 new cells may duplicate logic that the
layout holds in another form.
