==================================
Bank partition, first placement
==================================

1. Run
======

The first placement of the bank partition RTL at 1,000 ps, with the
functional constraints of the partition. Timing is at SS (0.63 V, 100 C) with
ideal clocks, wires estimated from the placement, 30 ps of setup uncertainty
and 5% derates (10% on the SRAMs).

2. Failing paths
================

Setup missed by 115 ps, all on the write data of the channel 1 SRAMs:

.. code-block:: text

   u_ram4.u_macro/wd_in[10] (fakeram_256x128)  920.00 1035.31 -115.31 (VIOLATED)
   u_ram5.u_macro/wd_in[10] (fakeram_256x128)  920.00 1033.55 -113.55 (VIOLATED)
   u_ram6.u_macro/wd_in[10] (fakeram_256x128)  920.00 1018.24  -98.24 (VIOLATED)

   ^ staging_q[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)        78.26
   v rebuffer623/Y (INVxp33_ASAP7_75t_R)                  155.61
   ^ rebuffer626/Y (INVxp67_ASAP7_75t_R)                  498.35   slew 687
   v _10959_/Y (NOR2x1_ASAP7_75t_L)                       943.21   slew 551

3. Diagnosis
============

Two faults of the flow, not of the RTL:

- The layout session read no list of barred cells, so timing-driven global
  placement sized with the weak ``xp`` inverters that synthesis does not use.
- Global placement left 113 cells over the SRAM band, mostly in the pin
  channels, which hold no rows. Legalization then moved them by up to 86 um
  after repair had sized their nets, and ten nets ended with slews of 670 to
  720 ps against the 320 ps limit.

4. Fix
======

The layout stages bar the same cells as synthesis. A hard placement blockage
covers the SRAM band (the macros, their pin channels and halos), and repair
runs a second time after legalization, which found and mended four more slew
faults.

5. Result
=========

The figures before and after the fix are compared in the following table.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Setup WNS (ps)           -115.31     +74.29
Setup TNS (ps)           -873.39     0
Hold WNS, ideal (ps)     -8.92       -8.93
Largest move (um)        85.8        74.6, then 0
Design area (um2)        13,017      13,069
Utilization (%)          46          46
=======================  ==========  ==========

The worst path is now the SEC-DED correction stage of channel 1, from the
SRAM output register to the corrected entry register (854 ps of logic). The
stage before it, SRAM to output register, has 645 ps to spare, so moving the
syndrome into that stage would balance the two.

6. Not checked
==============

Hold is read with ideal clocks and is repaired after clock tree synthesis.
No routing has been run, so there is no routing overflow or DRC count.
