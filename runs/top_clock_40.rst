=================================================
Top clock 40: gated and ungated register trees
=================================================

1. The order of the trees
=========================

Release 3.0 brought 30 register clock gates into the top's RTL, each the
wrapper's ``ICGx1_ASAP7_75t_R``. The top's clock script builds a tree
behind each gate first, from the gate's output, and then the register tree
from its head beside the root, with the gates' clock pins among its sinks.
The tree builder balances each gated branch, the gate and the tree behind
it, against the rest of the tree, so the gate's clock pin is reached that
much earlier. The deepest gated branch then sets the latency of the whole
tree: the clock tree stage's estimate of the mean register arrival rose
from 282.2 ps in release 2.0, which had no gates, to 297.1 ps in release 3.0.
Release 4.0 keeps that order. The SRAM clock gates and the two forwarded
clock ports still join the built tree afterwards, as in release 2.0.

2. Trials
=========

Every trial below ran the top's clock tree stage alone and read the mean
register arrival at SS from the stage's own estimate (message FLW-0053, or
FLW-0062 with the gates hung last). Only the register gates' cell and the
trees' order changed within a column. The top's synthesis reads the
partition's timing views, so each partition layout gave the top a netlist
and a placement of its own: placement A came with an intermediate partition
whose reset budget was still 500 ps, placement B with one at 400 ps whose
pins the placer had set, and placement C is release 4.0's.

=====================================================  =====  =====  =====
Trees, mean register arrival in ps                     A      B      C
=====================================================  =====  =====  =====
register tree alone, the 2,643 ungated registers       273.5  --     --
gated trees first, gates ``ICGx1`` (release 3.1)       315.0  302.5  313.0
gated trees first, gates ``ICGx8DC``                   297.2  288.2  291.5
gated trees first, gates ``ICGx4`` (release 4.0)       292.4  284.6  291.7
one build for both, gates ``ICGx1``                    319.1  --     --
one build for both, gates ``ICGx8DC``                  304.6  --     --
register tree first, gates hung on it after, ICGx1     349.5  --     --
the same, ``ICGx8DC``, 1 ps a micron of distance       354.3  --     --
=====================================================  =====  =====  =====

A dash marks a trial that was not run on that placement.

In the last two, each gate was hung on the tree net whose arrival plus the
measured depth behind the gate came closest to the ungated mean, with each
micron from the net's driver counted as a quarter picosecond (1 ps in the
last).

Hanging the gates on the built register tree, as the SRAM gates are hung,
was tried first, since it would have kept the register tree at 273.5 ps and
let each gate find the net that suits its depth. Each gate needs a net 50 to
125 ps earlier than the registers, and such nets are the first levels of
the tree, which span the die; 20 or more gates on those nets, with their
wires, slowed every register below them, and each gate's choice, measured
when it was made, no longer held once the others were connected. The
trials with the gates among the tree builder's sinks show that the depth
behind the gates moves the mean on all three placements: a stronger gate
drives its registers through fewer buffers, 21 ps earlier on placement C.
``ICGx4`` came out 3.6 to 4.8 ps better than ``ICGx8DC`` on placements A
and B and 0.2 ps worse on C; that was not traced further.

3. Release 4.0
==============

The top's clock script swaps each register gate of the RTL to
``ICGx4_ASAP7_75t_L`` before the gated trees are built. ``make
clock-arrivals`` reads the routed layouts with their parasitics at SS. Its
figures for release 3.1 and release 4.0 are given in the following table,
in ps. Port registers are those on the paths of the data ports, 588 in
each.

=====================================  ================  ================
Registers                              Release 3.1       Release 4.0
=====================================  ================  ================
all 4,379, mean                        304.0             296.6
all, spread (max - min)                50.1              47.6
all, standard deviation                7.8               9.6
gated 1,736, mean and spread           298.8, 50.1       292.4, 44.5
ungated, mean and spread               307.5, 25.2       299.4, 39.5
port registers against the mean        -11.1 to +14.1    -16.0 to +16.0
of all
deepest gate, its registers after      106.9             86.6
its clock pin (336 registers)
=====================================  ================  ================

Release 3.1 counts 4,380 registers and release 4.0 4,379, since release
4.0's realign state is one bit. The clock tree stage's own estimate for
release 4.0 was 291.7 ps; the extracted layout reads 4.9 ps later, and
release 3.1's 6.9 ps (297.1 and 304.0). The mean is 7.4 ps earlier than
release 3.1's, but the ungated registers spread wider, over 39.5 ps against
25.2, and so do the port registers; the spread was not traced to its tree
nets. Sign-off's clocks check, which holds port registers within 45.45 ps
(5% of the period) of its own mean, passes at both releases; its mean at SS
for the port check is given in record ``release_4.0``.

The gates' clock pins fall in two groups, at 206.6 to 215.8 ps for 14 gates
and at 236.2 to 259.4 ps for the other 16: the tree reaches the deepest
gates' pins at about 207 ps, and their registers come 78 to 87 ps later.

4. What holds the mean
======================

The mean did not return to about 282 ps on release 4.0's placement: the
clock tree stage reads 291.7 ps, against 282.2 ps in release 2.0 without
gates, and the extracted layout 296.6 ps. Placement B read 284.6 ps with the
same scripts, so the placement moves the figure by about 7 ps. What holds
it above the ungated tree's 273.5 ps (placement A) are the deepest gated
branches: the result queue's 336 registers, 86.6 ps behind their gate's
clock pin, the row operation key (36, 84.5 ps), the issue lane's row
operation fields (42, 82.4 ps), the scheduler's depth counters (192, 81.0
ps) and the row data (128, 78.2 ps). The tree needs about 207 ps to reach
those pins. Only changes to all 30 gates at once were tried: splitting the
large groups into several gates, hanging the deepest gates alone, or a tree
builder option that copies clock gates could shorten those branches, and
none was tried, since each changes the netlist's gates or needs a trial of
its own. The figures hold for these three placements and do not bound
others.
