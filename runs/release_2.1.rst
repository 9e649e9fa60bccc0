=============
Release 2.1
=============

1. Run
======

Release 2.1 was made from commit eaf7f68 in a clean clone, beside the locked
limits, with an empty build folder. ``make signoff`` took both levels
through the whole flow, rebuilt release 1.1 from commit d5056e7 for the
frozen check, signed each level off whole, and ran flat timing, the PLL
check and the project's checks. Then ``signoff run --release`` ran at each
level on the same layouts, ``make handoff`` gathered the hand-off views and
``make power-groups`` read each level's release run.

Release 2.1 changes the testbench, the PLL model, the sign-off
configurations' power window and the records, and no file that a layout
stage reads. The flow rebuilt both final layouts byte for byte as release
2.0's (``final.def`` of the partition 8ffceafec8df7591e84c4ee5631645c0, of
the top 52503221268e89535d064cd187209fc1, as in release 2.0's clean build),
so every layout, netlist and view is release 2.0's and the hand-off
manifest names layout release 2.0. No new test found a fault, so no ECO was
made and ``ID`` still reads 0x444E4D02.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff (20 minutes)
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release (6 minutes)
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release (10 minutes)
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

The lock check passed at both levels. The record check compared every figure
with ``runs/signoff.csv``, which ``signoff run --record`` wrote at both
levels on commit 10d9725 with the same bench and configurations (committed
as 24c4931), and all 20 lay within 2% at each level. The frozen check held the partition's ports
and outline and the top's ports, pins, pin order and outline to release
1.1's final layouts, with no change.

3. Figures
==========

The sign-off and project figures are given in the following table.

====================================  ============================================  ======================
Figure                                Result                                        Limit
====================================  ============================================  ======================
setup, func SS                        partition +41.0 ps, top +52.2 ps              0
hold, FF                              partition +15.2 ps, top +14.6 ps              0
flat timing, func SS and FF           setup +47.69 ps, hold +17.44 ps               0
flat timing, shift SS and FF          setup +692.04 ps, hold +17.44 ps              0
flat timing at 1.0 ns, func           setup +138.69 ps, hold +17.44 ps              0
static drop, partition                VDD 0.182%, VSS 0.170%                        0.3%
static drop, top                      VDD 1.600%, VSS 1.541%, VDDPLL 0.138%         1.7%
power, workload at 0.909 ns           partition 44.33 mW, top 237.92 mW             none
die area                              25,415 and 124,745 um2                        25,416 and 124,746
partition utilization                 51.96%                                        52% within 1 point
SLVT share                            partition 0.49%, top 9.66%                    25%
channels between partitions           4.700 um                                      10 um
spine density                         66.8%                                         70%
partition port budgets                960 ports, worst +17.6 ps                     0
nearest cell to the PLL               10.000 um, no net over the PLL                10 um
PLL load                              ``clock_root/A`` at 12.54 um, 14.1 ps         15 um, 25 ps
reference slew at the PLL             15.1 ps                                       40 ps
rate                                  3,319 cycles per 1,000 names                  4,000
four-state reset                      12,450 samples, none unknown                  none unknown
scan shift                            2 partition and 12 top chains, each exact     1,500 flops
coverage, lines and branches          top 98.6% and 96.6%, partition 100%           90%
mutants                               partition 30 of 30, top 30 of 30; control     85%; control 70%
                                      20 of 20 and 18 of 20
====================================  ============================================  ======================

The flat timing at 1.0 ns is run flat_1ghz_01 on the same layouts, and not
part of ``make signoff``. Every other timing, area and layout figure equals
release 2.0's, since the layouts are the same. Power and drop moved because
the workload now runs at 0.909 ns at both levels and is counted from its
first name: release 2.0 read 43.14 and 226.78 mW, with drops of 0.163% and
1.557%. The worst paths are those of release 2.0 (record ``release_2.0``,
section 4).

The top's control survivors are mutants 94 and 106, as in every release, and
both are proved to change no output of the top (record ``mutants_94_106``,
design review section 9). ``make mutant-proofs`` runs the proofs in CI.

4. Bench
========

The bench's twelve entries, and the RTL simulation time that the sign-off
command's bench check reported for all of them together, are given in the
following tables. The time varies with the load on the machine, and each
run below had the machine to itself.

==========================================  ========================================================
Entry                                       Change
==========================================  ========================================================
``+test=workload``                          the divider sequence to 11 before the workload (changed)
``+test=labels,full_buckets``               ``full_buckets`` added
``+test=table_update``                      as in release 2.0
``+test=fence,seed_walks``                  as in release 2.0
``+test=rewrite,rowop_first,row_select``    as in release 2.0
``+test=reg_reset,speed_both_resets``       ``speed_both_resets`` added
``+test=handshake_reset``                   as in release 2.0
``+test=core_reset,sweep_ops,sweep_reset``  as in release 2.0
``+test=backpressure``                      as in release 2.0
``+test=ecc,sweep_names``                   as in release 2.0
``+test=names,speed_divider``               ``speed_divider`` added
``+test=slots``                             as in release 2.0
==========================================  ========================================================

==========================  =========  =========
Run                         Partition  Top
==========================  =========  =========
``make signoff``            32.1 s     31.4 s
``signoff run --release``   31.3 s     35.6 s
==========================  =========  =========

Release 2.0's bench took 23.8 to 26.6 s on the same machine (record
``bench_21``). The sign-off command marks 40 s, so the top's release run
kept 4.4 s of room.

5. New runs and their failing copies
====================================

The runs and proofs added since release 2.0, each with the faulty copy on
which it was seen to fail, are given in the following table. Every one
passes on release 2.1.

=========================================  ==========================================  ==========================
Run or proof                               Failing copy                                Record
=========================================  ==========================================  ==========================
``full_buckets`` in the bench              mutant 30, caught by the sign-off           ``mutant_30``,
                                           command's mutant check                      ``bench_21``
``speed_divider`` in the bench             ``PLL_CTRL.div`` taken on every write,      ``bench_21``
                                           or never taken
``speed_both_resets`` in the bench         release 1.1's register port (RTL), and      ``bench_21``
                                           release 1.1's routed top netlist in the
                                           gate-level check (22 of 24 items)
workload at divider 11                     ``PLL_CTRL.div`` never taken                ``bench_21``
PLL model's divider check                  release 1.1's register port                 ``bench_21``
``power_on_phases``,                       release 1.1's register port, and a copy     ``reset_hazards_01``
``power_on_after_release`` (R8-1)          without the fix at five phases
``register_release_last`` (R8-4)           release 1.1's register port (hangs)         ``reset_hazards_01``
``scan_exit_power_on`` (R8-5)              copies whose power-on leaves the divider    ``reset_hazards_01``
                                           or the bypass as shifted in
proof of mutant 94                         the raw select of the action write data     ``mutants_94_106``
                                           inverted (not equal at frame 10)
proof of mutant 106                        a lane step's depth bit inverted (not       ``mutants_94_106``
                                           equal at frame 17)
proof ``readers_106``                      lane 0 read with lane 1's valid bit (not    ``mutants_94_106``
                                           equal at frame 1)
=========================================  ==========================================  ==========================

The sign-off command's gate-level check ran every bench entry, the divider
sequence to 11 in mid-traffic and both resets at divider 11 among them, on
the synthesized and the routed netlist of each level from three random
starts and from all ones. All 24 items passed at both levels in both runs
of release 2.1. The reset hazard runs and the proofs run in CI and not in
``make signoff``.

6. Power
========

The workload's activity was taken at 0.909 ns at both levels and counted
from its first name, 27,476.3 to 31,856.3 ns of the run. The partition's
power by group, from its release run (``make power-groups``), is given in
the following table (mW, TT).

===============  =======  ========  =========  =======  ==================  ======
Group            Cells    Internal  Switching  Leakage  Liberty + loads     Total
===============  =======  ========  =========  =======  ==================  ======
clock network    127      0.290     0.455      0.001                        0.746
registers        2,574    0.921     0.030      0.001                        0.952
combinational    8,430    0.111     0.183      0.002                        0.296
fill and taps    299,709  0.000     0.000      0.000                        0.000
fakeram_256x128  8                                      24.732 + 8 x 2.200  42.332
total            310,848                                                    44.327
===============  =======  ========  =========  =======  ==================  ======

The top's power by group, from its release run, is given in the following
table (mW). Each partition copy counts at the partition's own 44.327 mW.

=================  ======  ========  =========  =======  ==================  =======
Group              Cells   Internal  Switching  Leakage  Liberty + loads     Total
=================  ======  ========  =========  =======  ==================  =======
clock network      152     0.919     1.825      0.001                        2.744
registers          4,499   6.259     0.423      0.002                        6.683
combinational      19,516  1.081     1.989      0.029                        3.099
fill and taps      40,240  0.000     0.000      0.000                        0.000
dnm_bank           4                                     0.000 + 4 x 44.327  177.308
fakeregfile_64x64  5                                     30.309 + 5 x 1.100  35.809
fakeram7_2048x39   2                                     6.179 + 2 x 1.650   9.479
pll_1g             1                                     0.001 + 1 x 2.800   2.801
total              64,419                                                    237.924
=================  ======  ========  =========  =======  ==================  =======

No register of the top is behind a clock gate. The top's clock power by
register hold fraction is given in the following table. 3,093 of its 4,499
registers keep their value in at least 90% of the workload's cycles, and
their clock pins draw 3.942 mW, 46.8% of the top's 8.415 mW of clock power.

=================  =========  ==========  ========================
Part               Registers  Clock (mW)  Share of clock power (%)
=================  =========  ==========  ========================
clock network      152 cells  2.744       32.6
hold at least 99%  2,762      3.521       41.8
hold 90% to 99%    331        0.421       5.0
hold 50% to 90%    1,370      1.684       20.0
hold under 50%     36         0.044       0.5
total                         8.415       100.0
=================  =========  ==========  ========================

The top by unit and by register group is given in the design
specification, section 12.4, from the same runs. The SRAM and register file
figures rest on typical-only views and the stated loads, and are estimates.

7. Release notes
================

Release 2.1 closes the verification items that release 2.0 left to the
testbench, which had been held as in release 1.1 through the speed grade.
Nothing in the bench was removed. The workload raises the core clock to
divider 11 by the sequence of the interface specification, section 7.7,
before its traffic, and ``speed_divider`` and ``speed_both_resets`` check
each result against the reference model. The PLL model now judges a
divider move against its reset pin after the move, so it fails on release
1.1's register port, which its old check passed. The reset hazard runs
drive design review R8-1, R8-4 and R8-5 as the review states them. Flat
timing of release 2.0's layouts with the core clock at 1.0 ns passes at SS
and FF (integration notes, section 10.3).

Release 1.1's routed netlist fails the divider-11 runs by its power-on
order alone. The bench's twelve entries take 31 to 37 s of RTL simulation,
close to the sign-off command's 40 s mark, which a loaded machine passes
(41 s in one partition run of CI, which the command notes and passes), so
the speed grade's two single-reset runs stay in ``tests/`` (record
``bench_21``). The speed grade cannot be read from the block, and a
readable grade field is left to the next functional release (design
review, DR-17). The three hold buffers at the capture flop of the worst name
path stay, where the path keeps +52.2 ps (record ``grade_route_01``).

8. Not run or not checked
=========================

The following was not run, not checked or is still open:

* The PLL's figures at divider 11 are the clocking team's for the 1.0 GHz
  part and were not confirmed.
* The gate-level runs have no delays, so the setup that release 1.1 misses
  at divider 11 cannot fail them.
* The sign-off command still counts control mutants 94 and 106 as
  survivors. Their proofs start both designs from all zeros and cut the
  units outside a stated scope (record ``mutants_94_106``).
* The speed grade's single-reset runs (``speed_core_reset``,
  ``speed_register_reset``) stay in ``tests/`` and were not run on a
  netlist, to keep the bench under the 40 s mark.
* The window of design review R8-1 in which two flops see the power-on reset
  on either side of one edge cannot occur in simulation.
* The GDS has no metal fill.
