==============================================
SLVT 40: the partition's repair after the tree
==============================================

1. Why the staging gates' enables failed after the tree
=======================================================

Record ``slvt_31`` found that release 3.0's setup repair after the clock
tree began with nine failing ends, all at the enables of the staging
registers' clock gates (worst -57.2 ps at ``g_staging[2]``), and then sized
the whole block. The cause was traced on the flow's own placement of
release 3.1's RTL, by reading the clock tree stage's input and output
databases and the paths before repair.

The path at the clock tree stage, before repair, was::

    rst_n (in)                          774.5  (500 ps budget after the mean register arrival, 273 ps)
    input2368/Y   BUFx3_ASAP7_75t_SL    794.6
    _10627_/Y     AND4x1_ASAP7_75t_SL   827.5
    rebuffer2018/Y BUFx6f_ASAP7_75t_SL  845.6
    _11017_/Y     AO32x1_ASAP7_75t_L    967.9   20.5 fF, 263 ps slew
    g_staging[2].u_staging_gate.u_icg/ENA  1007.4
    gate clock pin 170.2 ps after the edge, setup time 99.0 ps, slack -57.2 ps

Three things take the time, and the last two come from the tree stage:

- The enable starts at ``rst_n`` and the table bus ports, whose budgets
  (500 and 340 ps) leave little of the cycle. Interface specification
  section 9.5 needs the reset in the enable, since a table write sampled in
  reset must not reach the staging register.
- The gate's clock pin arrives 103 ps before the mean register arrival,
  the gate's own delay and the tree under it. The ideal clock of placement
  does not show that.
- The tree builder moves a clock gate to the middle of the registers that
  it clocks. Placement left ``g_staging[2]`` at x = 196.7 um, beside its
  enable cell ``_11017_`` (197.2 um), and after the tree it stood at
  x = 120.6 um, so the enable cell drove 76 um of wire with a 263 ps slew,
  which also raised the gate's setup time from about 40 to 99 ps.

A negative clock latency of 100 ps on the gates' clock pins during global
placement, which would let the placer see the lead, was tried first. The
gates still moved, the worst end before repair was -40.6 ps, and the
placer's own repair then left 1,085 SLVT cells (10.6%), so it was not kept.

2. Fix
======

The partition's clock script sets every RTL clock gate FIRM before the tree
is built, so that the tree is built from the gate's placed site beside its
enable logic. On release 3.0's placement, which the unchanged RTL and flow
up to placement give again, the worst staging gate enable before repair
then had -0.9 ps (``g_staging[1]``) against -57.2 ps. The gates stand at the
ports' edge, clocked 76 to 161 ps after the edge at SS, since their own trees
run back to their registers.

Setup repair after the tree and at global route is then limited to the
cells of failing paths (``setup_repair_scope failing``, whose tool option
stands in the tool layer). The tool's default sizes every cell of the block
together before routing, whatever ends fail. A power recovery step follows
the setup repair after the tree (``power_recovery``) and gives the setup
slack beyond the 20 ps margin back to leakage. It rebuilds no logic, but it
may take out and put in buffers, and the stage fails if it leaves fewer port
buffers than it found (seen to fail on a copy that takes one out).

Release 4.0 also sets the reset's input budget to 400 ps (design
specification, section 7; record ``release_4.0``, section 6), which gives
the staging gate enables, which start at ``rst_n``, 100 ps more, and takes
the partition's pins from a pin map of release 3.1's layout. Synthesis,
placement and the tree then ran again. On release 4.0's own placement the
clock tree stage read, before repair, +31.0 ps at worst (the ``u_ram0``
clock gate's enable, no end within the 20 ps margin) and +149.2 ps at the
staging gate enables. The repair after the tree resized seven cells, three
of them to another threshold, and the repair at global route none.

3. Where the SLVT cells come from
=================================

Record ``slvt_31`` said that synthesis and placement gave release 3.0's
partition 18 and 54 SLVT cells. The placement figure was wrong: release
3.0's placed netlist (``build/release_3.0/src/build/dnm_bank/place.v``,
counted by ``flow/common/cell_counts.tcl``) has 573 SLVT cells, 547 of them
already after global placement, whose timing-driven mode buffers and sizes.
The whole-block sizing after the tree then swapped 1,603 cells to another
threshold, up and down, and left 478.

The cells by threshold are given in the following table, for release 3.0's
flow (``make release-3.0``), for trial runs of this flow on release 3.0's
placement with each change in turn, for an intermediate layout of release
4.0 (the 400 ps reset budget, with pins placed by the placer), and for
release 4.0.

============================================  =====  ======  =====  ==========
Run                                           LVT    RVT     SLVT   SLVT share
============================================  =====  ======  =====  ==========
release 3.0, placed                           742    8,742   573    5.7%
release 3.0 and 3.1, final                    524    10,246  478    4.25%
gates FIRM, repair of failing paths           890    9,631   645    5.8%
and power recovery, buffers free              689    10,431  65     0.6%
intermediate, placed                          1,117  8,488   881    8.4%
intermediate, recovery with buffers held      703    10,601  311    2.7%
intermediate, recovery with buffers free      719    10,678  111    1.0%
release 4.0, placed                           869    8,713   862    8.3%
release 4.0, final                            279    11,044  35     0.3%
============================================  =====  ======  =====  ==========

Limiting the repair alone would have kept placement's SLVT cells, since
nothing then sized them back. Most of them are the buffer trees that
timing-driven placement builds on the request opcodes' fan-out to the SRAMs'
write data, and a recovery that may not replace buffers kept 311 of them on
the intermediate layout, against 111. Release 4.0's recovery resized 2,581
cells (1,521 to another threshold), took out 439 buffers and put in 351;
the stage's check found every port buffer still in place.

4. Paths and leakage
====================

``make slvt-paths`` on release 3.1's partition gives 478 SLVT cells and
8,131.62 nW of leakage at TT over their RVT twins. On release 4.0's
partition it gives 35 cells and 719.90 nW. Their groups are given in the
following table, from that run.

=====  ===========  =========  =============================================
Cells  Leakage, nW  Worst, ps  Path (start to end)
=====  ===========  =========  =============================================
6      30.3         +520.4     ``u_channel0.s2_tag`` to ``s3_tag``
5      121.3        +79.2      ``l0_req_op`` to ``u_ram2`` write data
5      161.7        +126.7     ``l1_req_op`` to ``u_ram5`` write data
3      111.2        +97.8      ``l0_req_op`` to ``u_ram1`` write data
3      55.6         +126.9     ``l1_req_op`` to ``u_ram6`` write data
3      23.6         untimed    repair buffers on no timed path
10     216.3        +72.9      the rest, 8 smaller groups
=====  ===========  =========  =============================================

Some SLVT cells still sit on paths with hundreds of ps to spare: the
recovery does not swap every cell whose path could take it. The LVT count
fell from 524 to 279; LVT cells leak less than SLVT and more than RVT.
Sign-off's power check, at TT on the workload, gives the standard cells'
leakage by flavour in its table of instances, as follows, in uW, from the
release runs of ``make signoff`` (record ``release_4.0``). The SRAMs'
1,031.2 uW are the same in both.

=======  ===========  ===========
Flavour  Release 3.1  Release 4.0
=======  ===========  ===========
RVT      1.86         1.97
LVT      1.18         0.84
SLVT     8.02         0.70
all      11.06        3.51
=======  ===========  ===========

The partition's workload power is 24.78 mW against 24.82 mW.

5. Not done
===========

No further swap of the remaining SLVT cells was tried. The fix was judged
on one placement seed.
