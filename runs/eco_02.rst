======================================
ECO of release 3.0 into release 3.1
======================================

1. Change
=========

Release 3.1 changes the register port's realignment after a core reset
(design review DR-23) and raises the identification register's revision to
0x03 (interface specification, section 6.2). In reset the core now always
takes ``ALIGN_WAIT_HIGH`` and raises its realign request. Up to release 3.0
it took ``ALIGN_WAIT_LOW`` while it still saw the acknowledge of the last
realignment, waited with the request low for that acknowledge to fall, and
left the register side a window in which it found the crossing ready and
issued an access that the core then refused. Test ``reset_in_realign``
failed 18 of its 48 cases on release 3.0's RTL and passes on release 3.1's.
A scratch sweep of 640 such resets in 0.1 ns steps, not kept in the bench,
failed 41 times on release 3.0's RTL and never on release 3.1's. No other
test found a fault.

The change was made on release 3.0's routed layouts by the ECO stage
(design specification, section 11). The base was rebuilt from commit
da0695f by ``make release-3.0``, and its DEFs equal the release 3.0 runs'
byte for byte.

==========  ================================  ================================
Level       Release 3.0 run                   Rebuilt base
==========  ================================  ================================
partition   01eacf2c435272b9c4715cb2164369f3  01eacf2c435272b9c4715cb2164369f3
top         23e80e254f82de8c0c81f25273b96ddf  23e80e254f82de8c0c81f25273b96ddf
==========  ================================  ================================

2. Functional edits
===================

The equivalence check of the released synthesis against the new one found
one point that differs, and named a cell of its cone as the cause:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (1): u_regs.align_state[0]$_DFFE_PP_:data
   Verdict: NOT-EQUIVALENT (exit 1)

The check gives the fewest points that explain the first difference it
finds, here at ``reg_rdata[0]``, and a changed ``align_state[0]`` explains
that difference too, so the ID bit went unnamed. The first ECO run patched
``align_state[0]`` alone, and its own check of the patched netlist against
the new synthesis failed at ``reg_rdata[0]``. The stage now adds the points
listed in ``flow/millau_dnm/eco_points.txt``, which holds
``u_regs.reg_rdata[0]``, and the check proves the whole netlist, so a
missing or needless line fails there.

The patch copied 15 cells of the new synthesis and reused 19 nets of the
layout. Six of the copied cells rebuild the core reset condition, whose
structure in the new synthesis matches no net that the layout carries. One
released cell took the place of a new cell of its master, and the released
cones' two cells left without a load, ``_25248_`` (``NOR2x1``) and
``_24747_`` (``AO32x1``), were removed. The partition's synthesis equals the
released one, and the stage left its DEF, netlist and timing views as
released.

3. Timing edits
===============

The first run's repair, with the stages' slew margin of 10% over the whole
block, buffered the scan outputs of three partition copies, which met the
limit, and the new buffers' places left two of those nets slower than
before. Sign-off's electrical check failed on them:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst wire7070/A 0.3457 ns (at most 0.32), u_bank1/scan_out[0] 0.3456 ns (at most 0.32)

A second run without the margin still added one buffer, on
``u_bank3/scan_out[0]``, which the router's estimate took as over the limit,
and the review of the change found that net 3.6 ps slower at SS than released
(R31-4). The released layout met every slew and capacitance limit at
sign-off, so the stage now holds every net that the functional edits did
not touch, and repairs only those it did. It then added no buffer. No end
was under the setup or hold margin, so timing repair did not run.

4. Result
=========

The changes to the top are given in the following table, from the stage's
list (``reports/eco_changes.rpt``), which lists the reused cell among the
added ones as well.

================  =====  ========================================================
Figure            Value  Content
================  =====  ========================================================
cells added       14     for the change
cells reused      1      a released cell in place of a new cell of its master
cells removed     2      ``_25248_`` and ``_24747_``, listed under the frozen
                         check's ``except``
cells resized     0
cells moved       0
nets rerouted     45
================  =====  ========================================================

Six of the added cells rebuild the core reset condition, with a copy of the
reset wrapper's bypass gate and two inverters in series that drive one pin
(R31-5). They are proved equal, and five of them are SLVT. Taking the
released reset net instead needs the patch to match nets across a
restructured cone, which it does not do, so they stay.

A first release build by ``make release-3.1`` gave a top DEF that differed
from the one of ``make signoff``: one copied cell, ``eco_cell_29``, took
another of two equal released nets as its input, and its place moved by
54 nm. The patch took the first released net of a structure in the order of
a Python set of names, which follows the session's string hashing. It now
takes them in sorted order, and the patch is the same with any hash seed
(seeds 1 and 2 compared), so the release rebuilds byte for byte.

The stage's check proved the patched netlist equal to the new synthesis,
and a run of the same check with ``test_mode`` free passed too (review
R31-1 to R31-6, design review section 11). Sign-off's frozen check holds the
top to release 3.0's ports, pin shapes, pin order, outline, placement and
clock tree, and the partition to its ports, netlist, clock tree and logic.
The timing and the other sign-off figures are in record ``release_3.1``.

5. Checks seen to fail
======================

The following checks were each seen to fail once on a bad input.

==================================  ==============================================  ==========================================
Check                               Bad input                                       Failure
==================================  ==============================================  ==========================================
ECO equivalence                     patch without the points of                     ``NOT-EQUIVALENT (exit 1)``, the designs
                                    ``flow/millau_dnm/eco_points.txt``              differ at ``reg_rdata[0]``; make deleted
                                                                                    ``final.odb``
sign-off electrical                 ECO repair of the whole block with the          two scan output pins at 0.346 ns against
                                    stages' slew margin                             0.32 ns
``test=reset_in_realign``           release 3.0's RTL                               18 of 48 cases end with ``reg_err``
``make release-3.1`` against        the patch in set order                          top DEF md5 86fc06ae... against
``make signoff``                                                                    cdf12f85..., 377 lines of difference
==================================  ==============================================  ==========================================
