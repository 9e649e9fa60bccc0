=============
Release 3.1
=============

1. Run
======

Release 3.1 is release 3.0's layout through the ECO stage, with the
register port's realignment after a core reset mended and ``ID`` at
0x444E4D03 (design review DR-23, record ``eco_02``), and a grown testbench.
``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of commit
2eb5e63 with an empty build folder beside the locked limits. It rebuilt
release 3.0 from commit da0695f (its final DEFs equal release 3.0's byte for
byte), took both levels through the ECO stage, signed each level off whole,
ran flat timing, the PLL check and the project's checks, and recorded the
figures, which equal those already in ``runs/signoff.csv``. Then ``signoff run --release`` ran at each level
on the same layouts in that clone, moved to commit 63a1d23, ``make
handoff`` gathered the views and ``make power-groups`` read each level's
``make signoff`` output. The final DEFs have md5
01eacf2c435272b9c4715cb2164369f3 (partition, release 3.0's) and
86fc06aecea2e7028cb9358201d4c7b2 (top), the same in the working build and
in make release-3.1. An earlier release build on commit 2bdd8d8 showed
that the ECO patch chose between equal nets by hash order; its runs passed
as these did, and it was made again once the patch chose in sorted order
(record eco_02).

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--record (21 minutes)
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: antenna, rebuilt, faults, record
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release and signoff/millau_dnm.toml --release (17 minutes)
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

In the release runs the lock check passed at both levels on the locked
limits, the record check passed 20 of 20 figures at each level, the frozen
check held the top to release 3.0's ports, pin shapes, pin order, outline,
placement and clock tree (with the two removed cells listed) and the
partition to its ports, netlist, clock tree and logic, and the goals check
passed ``power_mw`` at both levels. The hand-off manifest names layout
release 3.1 and commit 63a1d23. ``make release-3.1`` rebuilds it.

3. Targets before and after
===========================

Release 3.0's figures (record ``release_3.0``) and release 3.1's are given
in the following table.

====================================  ========================================  ========================================  ======================
Target                                Release 3.0                               Release 3.1                               Limit
====================================  ========================================  ========================================  ======================
power, workload at 0.909 ns           partition 24.82 mW, top 135.44 mW         partition 24.82 mW, top 135.43 mW         32.0 and 170.0 mW
setup, func SS                        partition +49.9 ps, top +39.8 ps          partition +49.9 ps, top +39.8 ps          0
hold, FF                              partition +15.3 ps, top +16.3 ps          partition +15.3 ps, top +16.3 ps          0
flat timing, func SS and FF           setup +32.50 ps, hold +18.01 ps           setup +32.50 ps, hold +18.16 ps           0
flat timing, shift SS and FF          setup +651.24 ps, hold +18.01 ps          setup +651.16 ps, hold +18.16 ps          0
flat timing at 1.0 ns, func           setup +123.50 ps, hold +18.01 ps          setup +123.50 ps, hold +18.16 ps          0
clock gate enables, flat, func        106 gates, setup +37.61 ps SS, hold       106 gates, setup +37.61 ps SS, hold       0
                                      +73.32 ps FF                              +73.32 ps FF
static drop, partition and top        0.204% and 1.093%                         0.207% and 1.094%                         0.3% and 1.7%
die area                              25,415 and 124,745 um2                    25,415 and 124,745 um2                    25,416 and 124,746
partition utilization                 51.99%                                    51.99%                                    52% within 1 point
SLVT share                            partition 4.25%, top 5.95%                partition 4.25%, top 5.96%                25%
channels between partitions           4.700 um                                  4.700 um                                  10 um
spine density                         68.7%                                     68.7%                                     70%
partition port budgets                960 ports, worst +61.1 ps                 960 ports, worst +61.1 ps                 0
PLL load and reference slew           12.54 um, 14.1 ps; 15.2 ps                12.54 um, 14.1 ps; 15.2 ps                15 um, 25 ps; 40 ps
rate                                  3,319 cycles per 1,000 names              3,319 cycles per 1,000 names              4,000
scan chains                           12, longest 1,460                         12, longest 1,460                         1,500 flops
coverage, lines and branches          top 98.6% and 92.2%, partition 100%       top 99.4% and 98.3% (400 of 407),         90%
                                                                                partition 100%
mutants                               partition 30 of 30, top 29 of 30          partition 30 of 30, top 30 of 30          85%
control mutants                       20 of 20 and 20 of 20                     20 of 20 and 20 of 20 (one more           70%
                                                                                replaced as proved equal)
bench, RTL simulation of all runs     40 and 41 s                               partition 17.4 s, top 18.9 s              40 s (36 s project)
====================================  ========================================  ========================================  ======================

The top's mutant 6, ``request_seq_seen`` stuck at 0 in ``response_abandon``,
is caught by ``test=backpressure,core_reset_access,command_corners``.
Release 3.0 listed it in ``tb/pending`` as a gate opened wider that changes
no register, which was wrong (design review DR-22). The static drop moved
with the workload's new activity. The top's setup and hold and their paths
are release 3.0's, and no ECO cell lies on a worst path.

4. Memory access rates
======================

The memory clock pins' shares of core cycles, from ``make power-groups`` on
each level's ``make signoff`` output, are given in the following table
beside the plan's estimates.

======================================  ==============  ===============  ============
Memory                                  Release 3.0     Release 3.1      Plan
======================================  ==============  ===============  ============
edge SRAMs (each, every partition)      18.0%           18.0%            about 30%
action SRAMs ``u_act0`` and ``u_act1``  25.6% and 0.0%  12.6% and 13.0%  about 15%
context and walk register files         27% to 82%      27% to 82%       30% to 90%
======================================  ==============  ===============  ============

The workload's rules now take actions by a stride across all 4,096, so both
action SRAMs are read, 606 and 625 matched results in the seed-1 run (record
``coverage_31``). The top's register clock power is 6.62 mW, of which
0.657 mW is at the 1,736 gated register clock pins, as in release 3.0. The
ECO's 14 cells draw under 0.001 mW.

5. Bench
========

The bench's twelve entries, each run alone by the release run's Verilator
build on a quiet machine, are given in the following table in seconds,
against release 3.0's bench (record ``bench_time_01``). The top's runs take
``+period_ns=10`` and the partition's ``+period_ns=0.909``, as in the
sign-off runs.

==================================================================  ======  ======  =========  =========
Entry                                                               Top     Top     Partition  Partition
                                                                    3.0     3.1     3.0        3.1
==================================================================  ======  ======  =========  =========
``workload``                                                        2.15    0.86    2.14       1.26
``labels,full_buckets``                                             1.56    0.94    1.58       0.82
``table_update``                                                    6.32    3.98    5.78       3.32
``fence,seed_walks``                                                1.42    0.76    1.06       0.58
``rewrite,rowop_first,row_select``                                  3.46    2.09    3.16       1.33
``reg_reset,speed_both_resets``                                     3.31    2.04    2.81       1.71
``handshake_reset,reset_in_realign,capture_power_on,realign_slow``  0.77    1.46    0.70       1.11
``core_reset,sweep_ops,sweep_reset``                                2.74    1.21    2.69       1.05
``backpressure,core_reset_access,command_corners``                  1.13    0.98    1.02       1.00
``ecc,sweep_names``                                                 6.41    2.62    5.80       2.55
``names,speed_divider,realign_held``                                0.97    0.70    1.30       0.68
``slots``                                                           1.36    0.93    1.31       0.84
total                                                               31.60   18.57   29.37      16.25
==================================================================  ======  ======  =========  =========

The new tests and the faulty copy or mutant that each catches are given in
the following table.

==========================  ==============================  =====================================================
Test                        Entry                           Seen to fail on
==========================  ==============================  =====================================================
``core_reset_access``       ``backpressure``                mutant 6 of the top (6 errors, all where the access
                                                            sets the sequence bits to 1)
``reset_in_realign``        ``handshake_reset``             release 3.0's register port (18 of 48 cases)
``realign_slow``            ``handshake_reset``             release 3.0's register port (4 of 40 cases, in
                                                            bypass and scan capture)
``realign_held``            ``names``                       a core that takes requests while it realigns
``command_corners``         ``backpressure``                CLEAR with bit 0 at 0 starting a sweep; ROW_CMD op 0
                                                            answered without ``reg_err``; a row operation that
                                                            never yields to a deep step
``capture_power_on``        ``handshake_reset``             the core reset ignored in scan capture; the test
                                                            mode mask taken off the power-on flag
workload actions            ``workload``                    a copy whose action writes never reach ``u_act1``
==========================  ==============================  =====================================================

6. Gate runs
============

``make clock-gates`` runs at divider 10 and at divider 11 and passed both
(85,260 and 88,598 cycles judged), and every faulty copy fails at both.
``make clock-gates-netlist`` ran on release 3.0's routed netlists and on
release 3.1's top with the partition's netlist, and passed, with 60 of the 74
gates of the RTL run judged against their stated enables and the rest at
their pins or reset term; its three faulty netlist copies fail (record
``clock_gates_03``).

7. Release notes
================

The register port's realignment after a core reset was mended. In release
3.0 a core reset too short for ``PLL_STATUS[1]`` to show, coming while the
acknowledge of the last realignment still stood, let the register side
issue an access that the core then refused with ``reg_err``. The core side
waited for that acknowledge to fall with its request low, and the register
side found the crossing ready in between. The core side now raises its
realign request in every core reset, also while the last acknowledge
stands, and that acknowledge then serves the new reset. Test
``reset_in_realign`` shows the fault on release 3.0's RTL (section 5).

The change went through an independent review (design review, section 11),
whose findings R31-1 to R31-6 each have a fix or a reason and a run, and
which left out the cases listed in section 8. The interface specification,
section 7.3, now says what an outstanding access is, bounds the answered
access that may end either way to one answered less than one ``reg_clk``
cycle before ``rst_n`` falls, and states the first access after a reset too
short to show. The design specification, section 14, describes the
release. The ECO stage patched release 3.0's routed top with 14 cells added,
2 removed and 45 nets rerouted, and no repair buffer, and the patched
netlist was proved equal to the new synthesis. The partition left the stage
as released, so its layout is release 3.0's byte for byte.

Release 3.0's README, records and ``tb/pending`` held that the top's mutant
6 only opens the response gate wider, which changes no register. The term
also selects the response fields' data, and with an answer given and not
yet taken at a core reset the mutant turns that answer into ``reg_err``.
``core_reset_access`` catches it since section 7.3 bounds that window
(design review DR-22), and ``tb/pending`` is empty and removed.

The six new tests stand in existing entries, so the bench list still holds
twelve. ``command_corners`` and ``capture_power_on`` reach branches that
clock gating had left unreached. The other unreached arms are excluded with
their proofs or listed (record ``coverage_31``), and the top's branch
coverage is above release 2.1's 96.6%. The workload takes its actions by a
stride across all 4,096 at an unchanged rate. The bench's time had gone to
one register wait per inlined call of ``reg_sync``, each a trigger of its
own polled in every delta cycle, and not to the clock gates. One shared wait
halves it, and each level's runs take under 36 s together (record
``bench_time_01``). The gate runs' harnesses share one copy of the power-on
and sweep wait (record ``clock_gates_03``). ``make slvt-paths`` gives the
worst path and the leakage of every SLVT cell, and shows that the
partition's rise to 4.25% came from the repair after the clock tree and
costs 8.13 uW (record ``slvt_31``).

The following stayed open in release 3.1:

* ``ALIGN_WAIT_LOW`` is unreachable and stays in the layout, its arms
  excluded from coverage with the proof. The ECO copies the core reset
  condition in six cells, five of them SLVT, since its patch does not match
  nets across a restructured cone (design review R31-3 and R31-5).
* A core-side access that the register side holds for the realign
  handshake may end either way when a reset too short to show comes
  meanwhile, as section 7.3 states (R31-1).
* Seven of the top's branch arms stay unreached and in the count, each with
  a proof that it cannot be reached, and two reached arms have no effect
  that the ports show (record ``coverage_31``).
* The partition's 478 SLVT cells stay, on paths with +49.6 ps or more. A
  repair limited to failing paths and an RVT swap are left for a later
  layout release.
* On the netlists, 40 register gates (8 of the top's and the partition's
  32) are judged at their own cell pins alone, and 6 more on their reset
  term alone, because their stated enables rest on signals that the
  netlists no longer show.
* The top's gated trees are built before the register tree, which raised
  the top's mean register arrival from 282 to 297 ps. Every timing and port
  skew check passes.
* The memory saving is an estimate like power and drop, and the PLL figures
  at divider 11 are for the clocking team to confirm (integration notes,
  section 10).
* The gate-level runs have no delays, and the window of design review R8-1
  cannot occur in simulation (record ``reset_hazards_01``).
* The speed grade and the layout release cannot be read from the block
  (design review, DR-17). Release 3.1's ``ID`` tells it from the releases
  before it.
* The kit's SRAMs and the PLL are empty cells in the GDS, and the harnesses
  in ``tests/`` still repeat some steps of the bench in ``tb/``.

8. Not run
==========

The gate runs ran with ``scan_en`` at 0. The bench ran at seed 1 only. The
partition's SLVT cells were not swapped back (record ``slvt_31``). Power and
drop rest on typical-only memory views and are estimates. No metal fill was
added. The review of the realignment change did not cover resets from lock
loss or a PLL stop request in the realign tail, a register reset there, or
the gate-level bench on the ECO netlist, which the sign-off command's
gate-level check ran with the release bench.

``make release-3.1`` on commit 3f2d5ec rebuilt both levels from commit
63a1d23 with the same final DEFs, byte for byte. Local CI (``.ci/run``
with an empty home folder, in a clean clone of commit 3179173, which adds
these records to the release commit) passed 14 of 14 steps in 11.4
minutes.
