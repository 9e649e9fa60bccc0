=====================================
Top, placement at RTL freeze
=====================================

1. Run
======

The top was placed at the outline derived at RTL freeze, 552 x 225.988 um,
with the PLL in the middle of the spine as the plan then had it and the
register files two high above it. The PLL's first place, y = 95.088 um,
stopped the floorplan:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 0 cell
     and 1 block pins. The largest: (261.024, 95.088) - (291.024, 125.088) um
   [ERROR PSM-0069] Check connectivity failed on VSS.

At y = 92.016 the floorplan passed, and the placed spine read as follows
(spine density check):

.. code-block:: text

   lower    x 230-322, y 56.497-82.016          1368.3        978.0    6150    71.5%
   upper    x 230-322, y 132.016-225.988        3712.0       2505.4   17742    67.5%
   spine density: FAIL (worst 71.5%, limit 70%)

The clock stage then stopped, because the root, midway between the rows'
clock pins, was too far from the PLL:

.. code-block:: text

   [ERROR FLW-0051] clock root 15.276 um from the PLL output, outside 10 to 15 um

2. Cause
========

The spine is as wide as the notch, and the die area is the outline goal, so
the spine's free area is fixed at about 5,080 um2 with the PLL in the
middle, and the top's placed cells take 3,483 um2 of it before the clock
tree and repair add their buffers. The first outline had a full-width band
above the action SRAMs that the new outline loses. The keep-out spans the
whole width between the action SRAMs, so its 50 x 50 um are lost to cells
wherever it stands in the spine.

3. Fix
======

The PLL stands at the foot of the spine (y = 57.024 um), where the lower
9.5 um of its keep-out lie over the notch, which holds no cells anyway. That
gains 473 um2 of spine, and the logic keeps one region above the keep-out.
The root stands 12 um north of the PLL's output, the partition clock pin
moves to 60 um, the lower clock leaves stand just above the keep-out, and
the result pins take the notch floor on either side of the PLL.

4. Result
=========

The figures before and after the fix are compared in the following table.

==================================  ===================  ===================
Figure                              PLL in the middle    PLL at the foot
==================================  ===================  ===================
Spine free area (um2)               5,080                5,508
Spine density after placement       71.5% and 67.5%      65.6%
Spine density after routing         not reached          67.3%
Clock root from the PLL (um)        15.3                 12.5
Partition clock pin arrivals (ps)   not reached          157.0 to 158.7
==================================  ===================  ===================

The routed figures are those of run top_signoff_02.
