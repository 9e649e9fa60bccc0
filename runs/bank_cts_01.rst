==================================
Bank partition, first clock tree
==================================

1. Run
======

The first clock tree of the placed partition (bank_place_02), built with
BUFx12 LVT buffers and clock wires estimated on M5, then timed at SS and FF
together with wires estimated from the placement.

2. Cause
========

With the SRAM clock pins left on the clock net, the tree builder gave the
eight SRAMs a tree of their own near the root. They were clocked about
170 ps before the registers that they share paths with:

.. code-block:: text

   [INFO CTS-0901]  Latency 149.8 - 318.1 ps, skew 168.2 ps
    83.66         network latency u_ram5.u_macro/clk
            333.95 network latency u_channel1.output_q[214]$_DFF_P_/CLK

A first attempt hung each SRAM on the parent of the nearest tree leaf. Some
of the nearest leaves fed clock gates, which stand early in the tree to
balance their branches, and u_ram5 was then clocked at 61 ps.

3. Fix
======

The SRAM clock pins are disconnected before the tree is built, so that the
tree holds the registers and clock gates alone. After the tree, each SRAM
gets a BUFx12 of its own just above its clock pin. Its input taps the tree
net that reaches the clock port through buffers only (no clock gate) and
whose arrival plus 45 ps comes closest to the mean register arrival, with one
picosecond counted for each micron of distance. The constraints are then read
again, so that the port budgets count from the mean register arrival, and
setup and hold are repaired at both corners.

4. Result
=========

The tree before and after the fix is compared in the following table, with
estimated wires at SS.

================================  ===============  ===============
Figure                            SRAMs on tree    SRAMs tapped
================================  ===============  ===============
Register latency (ps)             149.8 to 318.1   247.5 to 254.8
Register skew (ps)                168.2            7.3
Earliest SRAM clock (ps)          83.7             122.1
Setup WNS at SS (ps)              not repaired     +24.6
Hold WNS at FF (ps)               not repaired     +15.1
Hold buffers                      not repaired     555
================================  ===============  ===============

The SRAM clocks still spread over about 80 ps, because the SRAMs at the west
end lie up to 67 um from the nearest register leaf. An early SRAM clock costs
setup on the request ports only, whose budget leaves about 600 ps inside the
partition.

5. Not checked
==============

Nothing was routed in this run, so every figure rests on estimated wires.
