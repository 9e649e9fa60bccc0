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
serves them can stand there. The density stays at 0.40, which spreads the
logic along the band and down the column beside the last SRAM.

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

The fixed floorplan was routed and signed off in run bank_signoff_02. With
the SRAMs facing each other and a density of 0.60, the logic kept to the
band and the column under the ports stayed empty. That intermediate run
routed, and it is not listed separately.
