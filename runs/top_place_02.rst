==========================================
Top placement 02: scan groups, smaller RTL
==========================================

1. Run
======

The top was synthesized against the partition's placed views, floorplanned,
swapped to scan and placed at the slow corner with the flow of
``flow/millau_dnm``. The RTL was the smaller one of the front end, scheduler
and completion units (21,766 cells and 4,993 registers after synthesis,
against 31,243 and 7,992 in the first placement).

The top's chains are now stitched by clock domain. Three core-domain chains
take scan ports 8 to 10 and one register-domain chain takes port 11. The
three reset synchronizers stay plain flops, and the first stage of every other
synchronizer is stitched directly in front of its own second stage, so no
chain ends on a first stage.

2. Cause
========

The flow stops at the stitch in global placement, because the core domain
holds 4,873 scan flops and three chains of at most 1,500 take 4,500::

  [ERROR FLW-0030] scan chain 8 of * needs 1625 flops, above 1500

To measure the placement, the run was repeated with the chain limit raised to
2,500 in a copy of the settings outside the repository. Everything below
comes from that run. Its chains held 1,625, 1,625, 1,623 and 114 flops, each
in one clock domain, and every chain ended on its scan output.

3. Results
==========

The spine regions are measured over the rows left free by the SRAMs, the
PLL keep-out and the notch. The following table compares the plan with the
first placement and this one.

============================  ==========  ============  ============
Figure                        Plan        Placement 01  Placement 02
============================  ==========  ============  ============
Top cells after synthesis     17,000      31,243        21,766
Registers                     n/a         7,992         4,993
Lower spine density           45%         89.4%         61.9%
Upper spine density           45%         90.1%         62.7%
Setup WNS at SS (ps)          0           -10.7         -15.0
Setup TNS at SS (ps)          0           -12.7         -15.0
Hold WNS at SS (ps)           0           -59.0         -59.0
============================  ==========  ============  ============

The one setup miss is the read enable of a context register file, with an
ideal clock::

  u_sched.u_ctx2.u_macro/ren_in (fakeregfile_64x64)  970.00  985.04  -15.04

The hold misses are register-port inputs, which the host times from the
clock pin, and wait for hold repair after the clock tree.

The forwarded clock ``name_clk`` now stands in the middle of the name span
(x = 296.0 um), and the name pins are held to an edge span a quarter wider
than they fill. They came out at x = 281.0 to 304.9 um, on both sides of the
clock.

Placement is noisy at this density. On the previous RTL (5,706 registers)
three seeds of the same floorplan gave a setup WNS of -118.7, +26.7 and
-12.8 ps, and the old pin placement gave +60.8 ps. The worst paths moved
between the completion unit's name queue and the context register files.

4. Fix
======

The scan limit needs about 370 fewer core-domain registers at the top, or a
fourth core chain, which the port map does not have. Until then the
committed flow stops at the stitch.

The flow check now accepts the forwarded clocks ``name_clk`` and ``res_clk``
as unconstrained endpoints, since the sign-off exempts them, and still fails
on any other. The sign-off's early run on this placement passed ``sdc``,
``constrained`` and ``exceptions`` with 22,133 timed endpoints.

5. Not checked
==============

The early run used partition views that were written from a clock-tree
database of the partition with estimated wires, because the shared views
have no typical or fast corner yet. No timing repair ran after placement,
and no seed was chosen for the new RTL.
