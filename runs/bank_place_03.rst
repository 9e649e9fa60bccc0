==========================================
Bank partition, placement at RTL freeze
==========================================

1. Run
======

The partition was placed at the outline derived at RTL freeze, 230 x 110.5
um, with the SRAM pairs facing each other across pin channels of 16.4 um
that held rows, so that each SRAM's output and correction registers could
stand by its pins. The rest of the width, 27.6 um, was a column under the
ports. Global routing stopped at both placement densities tried:

.. code-block:: text

   [WARNING GRT-1285] 1287 nets must cross the edge of the area from (118.0, 0.0)
     to (135.7, 20.5) um, but at these settings the router counts 938 tracks
     across it, so the route can't finish. Macros there: u_ram4.u_macro, u_ram5.u_macro.
   [ERROR GRT-0232] Routing congestion too high.

2. Cause
========

The placement picture showed the logic drawn deep into the pin channels and
the band along the north edge left almost empty. A channel is closed at the
south edge, and the SRAMs block M1 to M4 on both sides of it, so every wire
of the cells at its foot must leave through its mouth on M3 and M5. At a
density of 0.40 the cells filled the channels to the top and the column in
part, and the foot of the last channel overflowed instead.

3. Fix
======

The pin channels are 10 um wide and hold no rows, and a hard blockage over
the SRAM band keeps cells out of them, as on the first outline. The SRAMs
stand back to back in pairs from a 5 um channel at the west edge, so that
the last SRAM's pins face the column under the ports and the logic that
serves them can stand there. The density stays at 0.40.

4. Result
=========

The figures before and after the fix are compared in the following table.

=======================================  ==============  ==============  ==============
Figure                                   Rows, 0.60      Rows, 0.40      Fix, 0.40
=======================================  ==============  ==============  ==============
Share of the die over capacity           10%             13%             none reported
Total overflow after rerouting (edges)   10,090          18,754          0
Global routing                           stopped         stopped         passed
Setup at global routing, SS (ps)         n/a             n/a             +51.1
Utilization after placement              n/a             n/a             51.5%
=======================================  ==============  ==============  ==============

The fixed floorplan was routed and signed off in run bank_signoff_02. Its
routed picture shows the logic and its wiring along the band above the SRAMs
and, below the band, only in a strip about 12 um wide against the pin edge
of the last SRAM (``u_ram7``). The rest of the column under the ports shows
no cells and only a few wires, so the logic below the band keeps to the pins
of ``u_ram7`` rather than spreading across the column.

The logic in the column was counted on the routed DEF of that run by a short
script, which takes the cell sizes from the kit's LEF and counts a cell in
the part where its whole outline lies. Tap cells and fillers are left out.
The column runs from the east edge of ``u_ram7`` (x = 173.1 um) to the east
edge of the die, and from the south edge to the top of the SRAM band
(y = 84.0 um), 4,779 um2 in all. The count is given in the following table.

===========================================  ===========  ==========
Part of the column                           Logic cells  Area (um2)
===========================================  ===========  ==========
within 12 um of ``u_ram7``                   950          174.8
top 6 um, farther east                       137          18.3
the rest, x 185.1 to 230 um, y 0 to 78 um    2            0.3
whole column                                 1,089        193.3
===========================================  ===========  ==========

With the SRAMs facing each other and a density of 0.60, the logic kept to
the band and the column under the ports stayed empty. That intermediate run
routed, and it is not listed separately.
