==============================
Top, static drop from the bumps
==============================

1. Run
======

The top's static drop had been judged with each supply fed along its whole
top-layer straps, because the straps' edge pins were the top's supply pins
and the sign-off command feeds a net at its pins. The bump feed points that
the flow wrote went unused. With the supply pins cut to the pieces of the M9
straps under the 16 um bumps, the sign-off command's drop check failed:

.. code-block:: text

   fail drop/VDD: 2.1976 % (at most 1.5), 15.4 mV at u_bank1 (534.48, 199.9)
   fail drop/VSS: 2.4654 % (at most 1.5), 17.3 mV at u_sched.u_ctx1.u_macro (264.18, 173.952)

2. Cause
========

M9 has 0.4 ohm a square in the sign-off extraction, so a 1.6 um strap has
0.25 ohm for each micron, and with bumps 50 um apart in each rail the
current of a point between bumps crosses up to 35 um of it. The M8 and M9
mesh gave each rail 1.6 um in every 10 um. Near the PLL, two VSS straps
joined its ground bars to the core mesh.

3. Fix
======

The supply pins are the strap pieces under the bumps, which makes the
bumps the feed points. The M8 and M9 mesh has 2 um straps, the widest the
layers allow, at a pair pitch of 6 um with 1 um between them, which is the
spacing that the layer's table asks for wide straps. Each rail then has a
third of each layer. The PLL's grid has two VSS straps on each side and two
VDDPLL straps under its bump. The grid's M9 straps came out 9 nm beyond the
core at both ends, outside the die at its south edge, and are cut back to
the die.

4. Result
=========

The sign-off command's drop figures for each step are compared in the
following table (TT power of the workload run).

=========================================  ==========  ==========  ==========  ==========
Grid                                       VDD         VSS         VDDPLL      Router
=========================================  ==========  ==========  ==========  ==========
1.6 um in 10 um, fed along the straps      1.151%      1.288%      0.015%      clean
1.6 um in 10 um, fed at the bumps          2.198%      2.465%      0.015%      clean
2.0 um in 5 um, 0.5 um apart               1.317%      1.318%      0.029%      340 spacing
1.5 um in 5 um, 1 um apart                 1.404%      1.556%      0.029%      clean
1.6 um in 5.2 um, 1 um apart               1.469%      1.473%      0.029%      clean
2.0 um in 6 um, 1 um apart, PLL straps     1.419%      1.367%      0.138%      clean
=========================================  ==========  ==========  ==========  ==========

The last grid is the one of run top_signoff_02. Its worst points are a
supply pin of ``u_bank1`` for VDD and one of ``u_bank2`` for VSS, at the
die's outer edges, where a bump has neighbours on fewer sides. The margin to
the top's 1.5% share is small, and the drop rests on the SRAMs' stated loads
and the PLL's written views, so it is an estimate.
