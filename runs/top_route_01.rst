=============================================
Top route 01: register file pins and top pins
=============================================

1. Run
======

The top was taken from synthesis through the clock tree, repair at both
corners, global routing and detailed routing with the flow of
``flow/millau_dnm``, against the partition's routed views. The RTL had
21,177 cells and 4,992 registers after synthesis. The scan chain limit was
raised to 2,500 in a copy of the settings outside the repository, as in
placement 02, because the core domain still holds 4,873 scan flops.

2. Causes
=========

The first detailed route stopped before routing, because none of the 946
register file pins had an access point::

  [ERROR DRT-0073] No access point for u_sched.u_ctx0.u_macro/rdata_out[0]

The register file pins lie on M4 at 12 nm past a multiple of 48 nm from the
macro origin, and the M4 tracks lie at 12 nm past a multiple of 48 nm from
the die origin. With the origins at y = 152, 182 and 212 um every pin fell
between two tracks. The action SRAMs at y = 66 um were on the pitch by
chance.

With the register files moved onto the pitch, the route ran for ten minutes
and left 44 violations, all at the top's own pins on the north edge and the
notch floor:

.. code-block:: text

   Metal Spacing  srcs: net:scan_out[4] net:VDD  (232.560, 252.916) on M5
   Metal Spacing  srcs: net:res_data[4] net:VSS  (238.080, 63.634) on M5
   Lef58EolKeepOut  srcs: net:reg_addr[10] net:reg_addr[1]  (259.563, 252.928) on M6

The pins are placed in the floorplan before the power grid, so the pin
placer could not see the M5 strap pairs and put pins on them or next to
them. Pins three tracks apart also left no room for the M6 wire ends that
drop into them.

3. Fixes
========

The register files stand at y = 152.016, 182.016 and 212.016 um, each a
multiple of the M4 pitch. The M5 strap pattern moved into the settings,
where the grid and the floorplan both read it. The floorplan excludes every
strap pair, widened by a pin clearance, from the pin placer's edge, moves
each pin that it sets by hand (reference, name clock, results) to the
nearest clear track, and keeps pins four tracks apart. A clearance of
0.1 um still left two pins whose via patch came within spacing of a VDD
strap, and 0.2 um cleared them.

4. Results
==========

The runs are compared in the following table. Slack is from the flow with
the partition's views, at global routing for the runs that were not
finished and on extracted parasitics for the last.

=============================  ==========  ==========  ==========  ==========
Figure                         a           b           c           d
=============================  ==========  ==========  ==========  ==========
Register files on M4 pitch     no          yes         yes         yes
Pin clearance to straps (um)   none        none        0.1         0.2
Overflowing gcell edges        5           8           0           0
Setup WNS at SS (ps)           +47.05      +44.97      +49.00      +49.99
Hold WNS at FF (ps)            +20.00      +20.00      +20.00      +18.19
Router violations              stopped     44          2           0
Detailed route time            n/a         9 min 41 s  3 s         3 s
=============================  ==========  ==========  ==========  ==========

Every overflowing gcell edge had free tracks. Run d was filled, extracted
and merged into GDS with four copies of the partition's layout. The eight
channels to the spine and the spine itself routed without overflow.

5. Not checked
==============

Run d was not given to the sign-off command, and its flat timing and scan
shift timing were only checked in top route 02.
