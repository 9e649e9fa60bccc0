=============
Release 4.0
=============

1. Run
======

Release 4.0 is release 3.1's function laid out again from RTL by this flow
at 0.909 ns, on release 2.0's floorplan and release 3.1's outline and pins,
with ``ID`` still at 0x444E4D03. The register port's unreachable
``ALIGN_WAIT_LOW`` is gone (design specification, section 15.1), the
partition's clock gates keep their placed sites and its repair after the
tree changes failing paths only (record ``slvt_40``), the top's register
gates take a stronger cell (record ``top_clock_40``), and the partition's
reset budget is 400 ps (section 6). ``make signoff
SIGNOFF_OPTIONS=--record`` ran in a clean clone of commit 13b797d with an
empty build folder beside the locked limits. It built both levels from RTL,
rebuilt release 3.1 from commit 63a1d23 for the frozen check (its final DEFs
equal release 3.1's byte for byte, md5 01eacf2c and 86fc06ae), signed each
level off whole, ran flat timing, the PLL check and the project's checks,
and recorded the figures in ``runs/signoff.csv``. It took 27 minutes. In
the same clone, ``make flat-timing-1ghz`` and ``make power-groups`` against
release 3.1's release runs followed. The final DEFs have md5
ef9ff5002d74093e34d51d0e598c5d0c (partition) and
da0b8ca04a5b23eea3b349745d6c57bd (top), equal to the working build's.
Then ``signoff run --release`` ran at each level on the same layouts in
that clone, moved to commit 16df1be, which adds the records, followed by
``make handoff``; ``make release-4.0`` ran in the working checkout.

Three runs of ``make signoff`` on earlier commits were stopped and thrown
away: one on a layout whose partition pins the placer had moved (the frozen
check failed, section 5), one after a pin map refactor, and one whose
sign-off folder a stopped run had written into.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--record (27 minutes)
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: antenna, rebuilt, faults, record
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release and signoff/millau_dnm.toml --release (21 minutes)
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)
   make release-4.0
     final DEFs ef9ff5002d74093e34d51d0e598c5d0c and da0b8ca04a5b23eea3b349745d6c57bd

In the release runs, on the same layouts in that clone moved to commit
16df1be, the lock check passed at both levels on the locked limits and the
held testbench, the record check passed 20 of 20 figures at each level, the
frozen check held the top to release 3.1's ports, pin shapes, pin order and
outline and the partition to its ports, pin shapes and outline with no
change, the levels check passed, and the goals check passed ``power_mw`` at
both levels. The bench's RTL simulation of all runs took 19.9 s in the
partition's release run and 21.6 s in the top's. The hand-off manifest
names layout release 4.0 and commit 16df1be, and ``make release-4.0``
rebuilt both levels from that commit byte for byte. Local CI (``.ci/run``
with an empty home folder, in a clean clone of commit 79edacc, which adds
the release's build entry) passed 14 of 14 steps in 10.8 minutes.

3. Targets before and after
===========================

Release 3.1's figures (record ``release_3.1``) and release 4.0's, from the
runs of section 1, are given in the following table.

====================================  ========================================  ========================================  ======================
Target                                Release 3.1                               Release 4.0                               Limit
====================================  ========================================  ========================================  ======================
power, workload at 0.909 ns           partition 24.82 mW, top 135.43 mW         partition 24.78 mW, top 134.83 mW         32.0 and 170.0 mW
setup, func SS                        partition +49.9 ps, top +39.8 ps          partition +58.5 ps, top +32.0 ps          0
hold, FF                              partition +15.3 ps, top +16.3 ps          partition +15.8 ps, top +16.8 ps          0
flat timing, func SS and FF           setup +32.50 ps, hold +18.16 ps           setup +27.93 ps, hold +17.13 ps           0
flat timing, shift SS and FF          setup +651.16 ps, hold +18.16 ps          setup +719.70 ps, hold +17.13 ps          0
flat timing at 1.0 ns, func           setup +123.50 ps, hold +18.16 ps          setup +118.93 ps, hold +17.13 ps          0
clock gate enables, flat, func        106 gates, setup +37.61 ps SS, hold       106 gates, setup +39.98 ps SS, hold       0
                                      +73.32 ps FF                              +77.62 ps FF
static drop, partition and top        0.207% and 1.094%                         0.240% and 1.089%                         0.3% and 1.7%
die area                              25,415 and 124,745 um2                    25,415 and 124,745 um2                    25,416 and 124,746
partition utilization                 51.99%                                    52.00%                                    52% within 1 point
SLVT share                            partition 4.25%, top 5.96%                partition 0.31%, top 3.87%                25%
channels between partitions           4.700 um                                  4.700 um                                  10 um
spine density                         68.7%                                     66.9%                                     70%
partition port budgets                960 ports, worst +61.1 ps                 960 ports, worst +22.5 ps                 0
PLL load and reference slew           12.54 um, 14.1 ps; 15.2 ps                12.54 um, 14.1 ps; 15.2 ps                15 um, 25 ps; 40 ps
rate                                  3,319 cycles per 1,000 names              3,319 cycles per 1,000 names              4,000
scan chains                           12, longest 1,460                         12, longest 1,459                         1,500 flops
coverage, lines and branches          top 99.4% and 98.28% (400 of 407),        top 99.43% and 98.51% (396 of 402),       90%
                                      partition 100%                            partition 100%
mutants                               partition 30 of 30, top 30 of 30          partition 30 of 30, top 30 of 30          85%
control mutants                       20 of 20 and 20 of 20                     20 of 20 and 20 of 20                     70%
bench, RTL simulation of all runs     partition 17.4 s, top 18.9 s              partition 19.9 s, top 21.6 s              40 s (36 s project)
top register clock arrival at SS      mean 304.0 ps, spread 50.1 ps             mean 296.6 ps, spread 47.6 ps             none
====================================  ========================================  ========================================  ======================

The partition's drop rose from 0.207% to 0.240%, worst at the SRAM gates'
second clock leaf (``clock_sram_leaf_1``); it stays under the 0.3% limit,
and its cause was not traced. The partition port budget check's worst port moved from +61.1 to
+22.5 ps; every port meets its budget. The top's lines and branches are
over fewer points: the removed realign state took three reached branches
and five lines, and one more gated arm is excluded with its proof (design
specification, section 15.1), so the same six arms stay unreached. The top's
clock network draws 2.318 mW against 2.546 mW, and its standard cells leak
20.79 uW at TT against 29.89 uW, from ``make power-groups`` and sign-off's
table of instances. The register clock pins draw 3.412 and 0.655 mW, ungated
and gated, as before.

4. Worst paths
==============

The worst setup and hold paths of each level and of flat timing were:

.. code-block:: text

   partition setup/func/SS  +58.5 ps  u_ram2.u_macro/rd_out[9] to u_channel0.parity_q[4]$_DFF_P_/D
   partition hold/func/FF   +15.8 ps  l0_req_key[5] to u_ram3.u_macro/addr_in[5]
   top setup/func/SS        +32.0 ps  name_data[1] to u_front.u_split.p_byte[5]$_DFF_P_/D
   top hold/func/FF         +16.8 ps  u_sched.req_id_q[3][1]$_DFF_P_/QN to u_complete.queue_q[10][19]$_DFFE_PP_/SI
   flat setup func/SS       +27.93 ps name_data[1] to u_front.u_split.p_byte[5]$_DFF_P_
   flat hold func/FF        +17.13 ps u_bank1/u_channel0.corrected_q[3]$_DFF_P_ to u_bank1/u_channel0.output_q[155]$_DFF_P_
   FLAT GATES func ss: 106 gates, 0 held open, enables setup 39.98 ps at u_sched.u_ctx2.u_read_gate.u_icg/ENA
   FLAT GATES func ff: 106 gates, 0 held open, enables hold 77.62 ps at u_table.u_names_in_gate.u_icg/ENA

The partition's worst setup path is no longer the reset (section 6). The
top's worst setup path is the name input, as in releases 2.0 to 3.1. Flat
hold inside the partition reads 17.13 ps against the partition's own
15.8 ps.

5. SLVT cells and clock trees
=============================

Record ``slvt_40`` gives the cause of the staging gate enables' failures
after the tree (the tree builder moved the gates from their enable logic to
their registers) and its fix, the repair limited to failing paths and the
power recovery. The partition has 35 SLVT cells (0.31%) against release
2.1's 54 (0.49%) and release 3.1's 478 (4.25%), and ``make slvt-paths``
gives 719.90 nW of leakage at TT over their RVT twins, against 8,131.62 nW;
its standard cells leak 3.51 uW against 11.06 uW. With the reset budget
changed, synthesis gave a new netlist and the pin placer moved 228 of the
partition's pins, which the frozen check failed; the partition's pins now
come from a pin map of release 3.1's layout, as the top's north pins do, and
the frozen check passes.

Record ``top_clock_40`` gives the trees' order (gated trees first, then the
register tree with the gates among its sinks, then the SRAM gates and the
forwarded ports), the trials, and what holds the mean. ``make
clock-arrivals`` reads the mean register arrival at SS as 296.6 ps against
release 3.1's 304.0 ps, over a spread of 47.6 ps against 50.1 ps, and the
port registers from -16.0 to +16.0 ps about the mean, against -11.1 to
+14.1 ps. Sign-off's port skew check reads 14.3 ps against the limit of
45.45 ps, with its own mean at 278.4 ps (284.6 ps in release 3.1).

6. The partition's reset path to the SRAM enables
=================================================

Release 3.0's and release 3.1's worst setup path in the partition ran from
the input ``rst_n`` to ``u_ram7``'s ``ce_in`` (+49.6 ps in the flow's final
report, +49.9 ps at sign-off); an earlier run of the same flow had +25 ps.
Interface specification section 9.5 makes a request sampled while
``rst_n`` is 0 write no SRAM at that edge, so the reset enters each chip
enable, ``ram_ce = ram_clock_enable && rst_n``, and the staging gates'
enables with no register between. The path, from the flow's final report of
release 3.1's partition at SS, was:

.. code-block:: text

   reference, the mean register clock arrival       261.3
   input budget                            500.0    761.3
   rst_n (in)                                2.7    764.0
   port buffer                              18.9    782.9
   two buffers of the reset's fan-out       43.8    826.6
   two AND2 gates                           82.9    909.5
   two hold buffers                         71.2    980.7
   wire to ce_in                             0.5    981.2
   SRAM clock 201.8, -30 uncertainty, -50 setup     1030.8   slack +49.6

So the cycle went to the 500 ps budget, the SRAM clock's lead (59.5 ps after
routing, against the 40 ps aimed at on estimated wires in the clock tree
stage), 80 ps of setup and uncertainty, and 216.8 ps of cells, of which the
two hold buffers, put on
the pin by the SRAM's 50 ps hold time against the reset's minimum budget of
0, took 71.2 ps. How many hold buffers a run puts there is what moved the
slack between runs.

The budget was the one place where the time could come from without
changing the behaviour at the ports. The 500 ps had been set in release 1.1
with no derivation, where the request budget comes from the measured route
from the top's stations. The top's reset route, from its core reset
synchronizer through the reset's buffers to each partition's ``rst_n`` pin,
came to 380 ps after the partition's mean register arrival at SS in release
3.1's top (to ``u_bank2``) and 329 ps in release 4.0's (also ``u_bank2``),
read on each top's final layout with its parasitics. Release 4.0's
constraints give the reset 400 ps, 20 ps over the worse of the two, and the
design specification, section 7, and the sign-off configuration's port
budget follow. The minimum stays 0, since the top does not bound the
reset's earliest arrival. Flat timing checks the real route at both levels.

On release 4.0's partition, the reset's paths to the eight chip enables
have +62.8 to +129.0 ps and to the four staging gate enables +89.6 to
+126.4 ps, from the flow's final layout at SS. The worst, to ``u_ram2``,
is:

.. code-block:: text

   reference, the mean register clock arrival       268.2
   input budget                            400.0    668.2
   rst_n (in)                                1.6    669.8
   port buffer                              23.3    693.1
   one hold buffer                          28.2    721.3
   two buffers of the reset's fan-out       99.6    820.9
   two AND2 gates                          134.7    955.6
   wire to ce_in                             7.1    962.7
   SRAM clock 196.5, -30 uncertainty, -50 setup     1025.5   slack +62.8

The SRAM clock still leads the mean by 71.7 ps, and the power recovery,
which gives slack beyond the 20 ps margin to leakage, made the AND gates
slower than release 3.1's. The partition's worst setup path at sign-off is
now an SRAM read, ``u_ram2``'s ``rd_out[9]`` to ``u_channel0.parity_q[4]``
(+58.5 ps at sign-off). Release 3.1's partition, timed with the 400 ps budget, has
+149.6 ps on its own worst reset path, to ``u_ram7``.

A branch of the reset's own for the eight AND gates, off the fan-out
buffers, was not tried, since the paths meet with the budget changed. The
SRAM clock's lead is not aimed on the routed result.


7. Layout pictures
==================

``runs/top_final.png``, ``runs/top_small.png`` and ``runs/bank_final.png``
are drawn from release 4.0's final layouts by ``make pictures``.

8. Gate runs and review
=======================

``make clock-gates-netlist`` on release 4.0's routed netlists of both levels
passed at divider 11 with 9,448,840 gate edges judged, and its three faulty
netlist copies fail (4, 75 and 1 gate failures). The copy ``names_wrong_net``
names its net by release 4.0's netlist.

The RTL change and the flow changes were reviewed by a reviewer who had no
part in them; the findings R40-1 to R40-11, with their fixes, are in design
review section 12. The review's finding R40-3 led to the reset budget of
section 6, R40-1 to the power recovery's limits and its check of the port
buffers, and R40-6 to the port registers of ``make clock-arrivals``.

9. Not run
==========

The bench ran at seed 1 only. No other placement seed was tried. The
project's own equivalence run on the top's final netlist was not repeated
after the reviewer's run ended without an answer; sign-off's equiv and rtl
checks passed. Power and drop rest on the kit's typical-only memory views
and the PLL's written views and are estimates. No metal fill was added. The
gate runs ran with ``scan_en`` at 0 only. Splitting the top's deepest gated
register groups, a branch of its own for the reset to the SRAM enables, and
aiming the SRAM clock lead on the routed result were not tried.
