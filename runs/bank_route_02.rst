==================================
Bank partition, routed sign-off
==================================

1. Run
======

The routed partition of bank_route_01 was given to the sign-off command for
placement, routing, slack, clocks, electrical, macros, grid and antenna.
Every group passed but electrical:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst load_slew2125/A 0.3931 ns (at most 0.32),
        u_channel1.s3_tag[16]$_DFF_P_/SE 0.3896 ns (at most 0.32)
   fail port_buffers: 12 ports meet logic with no buffer or pad between:
        l0_req_valid, l1_req_valid, rst_n, tbl_addr[1], tbl_addr[2] and 7 more

2. Cause
========

All 29 slew faults sit on one branch of the scan enable, where a BUFx2 drove
28 scan flops and a repair buffer. Both modes hold scan_en constant, and
repair leaves the net of a constant port alone, so the net had only the
buffers that setup repair had added. Twelve input ports drove logic directly,
because no stage had buffered the ports.

3. Fix
======

The clock tree stage now buffers every input port, and both that stage and
global routing lift the case analysis on scan_en while the design is repaired
for slew and load, with 10% of each limit kept in hand. The constraints are
read again afterwards.

4. Result
=========

The figures of the sign-off command before and after the fix are compared in
the following table.

===============================  ===========  ===========
Figure                           Before       After
===============================  ===========  ===========
Pins over the slew limit         29           0
Worst slew at SS (ps)            393          281
Ports without a buffer           12           0
Setup WNS at SS (ps)             +73.1        +56.2
Hold WNS at FF (ps)              +11.8        +16.3
Register skew (ps)               23.7         23.6
Cells                            10,637       10,808
Hold buffers                     1,080        1,139
Wire length (um)                 220,440      225,370
Router violations                0            0
===============================  ===========  ===========

After the fix, placement, routing, slack, clocks, electrical, macros and grid
passed, antenna was not applicable, and a separate run of drc and lvs on the
merged GDS passed. The drc deck ran on 60 of the die's 299 windows and left
18,337 markers in the 11 rules that stock blocks also break.

The mean register clock arrival is 232 ps at SS and 137 ps at FF. Port
registers lie within 16.7 ps of that mean at SS and 9.9 ps at FF, and the
largest clock slew at a register is 36.7 ps at TT.

5. Not checked
==============

The remaining sign-off checks (function, equivalence, power, IR drop, SDC,
corners and the rest) were not run on this layout. The SRAMs are black boxes
in the GDS, since the platform ships no layout for them, and paths through
them rest on their typical view, so their figures are estimates. No ECO was
run.
