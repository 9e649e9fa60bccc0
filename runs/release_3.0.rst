=============
Release 3.0
=============

1. Run
======

Release 3.0 is release 2.1's block at 1.1 GHz with its dynamic power cut by
clock gating (design specification, section 13): a clock gate on each of
the 44 memory clock pins and 30 clock gates on the top's holding register
groups. ``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of
commit 82165e3 with an empty build folder. It took both levels through the
whole flow on release 2.0's outlines, rebuilt release 2.0 from commit
0b39f1f for the frozen check (its final DEFs equal release 2.0's byte for
byte), signed each level off whole, ran flat timing, the PLL check and the
project's checks, and recorded the figures (commit da0695f). Then
``signoff run --release`` ran at each level on the same layouts in a clone
of commit da0695f beside the locked limits, ``make handoff`` gathered the
views and ``make power-groups`` read each level's release run beside
release 2.1's. The final DEFs have md5 01eacf2c435272b9c4715cb2164369f3
(partition) and 23e80e254f82de8c0c81f25273b96ddf (top). ``ID`` reads
0x444E4D02, since the function does not change.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--record (24 minutes)
     SIGNOFF PASS dnm_bank: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS millau_dnm: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release (6 minutes)
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release (13 minutes)
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

The clean clone stood outside the folder of the locked limits, so its lock
check had nothing to compare. In the release runs the lock check passed at
both levels, with ``tb/`` equal to the locked copy, the record check passed
20 of 20 figures at each level, the frozen check held the partition's ports
and outline and the top's ports, pins, pin order and outline to release
2.0's layouts, and the goals check passed ``power_mw`` at both levels. The
hand-off manifest names layout release 3.0 and commit da0695f.

3. Targets before and after
===========================

Release 2.1's figures (record ``release_2.1``, layouts of release 2.0) and
release 3.0's are given in the following table.

====================================  ========================================  ========================================  ======================
Target                                Release 2.1                               Release 3.0                               Limit
====================================  ========================================  ========================================  ======================
power, workload at 0.909 ns           partition 44.33 mW, top 237.92 mW         partition 24.82 mW, top 135.44 mW         32.0 and 170.0 mW
setup, func SS                        partition +41.0 ps, top +52.2 ps          partition +49.9 ps, top +39.8 ps          0
hold, FF                              partition +15.2 ps, top +14.6 ps          partition +15.3 ps, top +16.3 ps          0
flat timing, func SS and FF           setup +47.69 ps, hold +17.44 ps           setup +32.50 ps, hold +18.01 ps           0
flat timing, shift SS and FF          setup +692.04 ps, hold +17.44 ps          setup +651.24 ps, hold +18.01 ps          0
flat timing at 1.0 ns, func           setup +138.69 ps, hold +17.44 ps          setup +123.50 ps, hold +18.01 ps          0
clock gate enables, flat, func        no gate at the memories or top registers  106 gates, setup +37.61 ps SS, hold       0
                                                                                +73.32 ps FF
static drop, partition                VDD 0.182%, VSS 0.170%                    VDD 0.204%, VSS 0.207%                    0.3%
static drop, top                      VDD 1.600%, VSS 1.541%, VDDPLL 0.138%     VDD 1.093%, VSS 1.046%, VDDPLL 0.138%     1.7%
register clock skew                   partition and top within the limit        partition 39.9 ps, top 45.7 ps            sign-off clocks check
port register skew                    within 45.45 ps                           partition 29.7 ps, top 13.8 ps            45.45 ps
partition clock pin arrivals          157.0 to 158.7 ps                         156.8 to 158.4 ps                         within 2 ps
die area                              25,415 and 124,745 um2                    25,415 and 124,745 um2                    25,416 and 124,746
partition utilization                 51.96%                                    51.99%                                    52% within 1 point
SLVT share                            partition 0.49%, top 9.66%                partition 4.25%, top 5.95%                25%
channels between partitions           4.700 um                                  4.700 um                                  10 um
spine density                         66.8%                                     68.7%                                     70%
partition port budgets                960 ports, worst +17.6 ps                 960 ports, worst +61.1 ps                 0
nearest cell to the PLL               10.000 um, no net over the PLL            10.000 um, no net over the PLL            10 um
PLL load                              ``clock_root/A`` at 12.54 um, 14.1 ps     ``clock_root/A`` at 12.54 um, 14.1 ps     15 um, 25 ps
reference slew at the PLL             15.1 ps                                   15.2 ps                                   40 ps
rate                                  3,319 cycles per 1,000 names              3,319 cycles per 1,000 names              4,000
four-state reset                      12,450 samples, none unknown              12,450 samples and 67 gated register      none unknown
                                                                                and gate checks, none unknown
scan chains                           12, longest 1,460                         12, longest 1,460 (partition 2 x 1,287,   1,500 flops
                                                                                top 1,460, 1,460, 1,458 and 115)
coverage, lines and branches          top 98.6% and 96.6%, partition 100%       top 98.6% and 92.2%, partition 100%       90%
mutants                               partition 30 of 30, top 30 of 30          partition 30 of 30, top 29 of 30          85%
control mutants                       20 of 20 and 18 of 20                     20 of 20 and 20 of 20                     70%
====================================  ========================================  ========================================  ======================

The top's surviving mutant is mutant 6 of the new draw, ``request_seq_seen``
stuck at 0 in the register port's ``response_abandon``, a term of the
response gate's enable. It opens the gate in core resets where no response
is abandoned, which changes no register, so the held testbench cannot see
it. It stands in ``tb/pending``, and the clock gate run catches it (75
cycles open against the stated enable, ``make clock-gates-fault
CLOCK_GATES_FAULT=survivor_6``). The top's branch coverage fell from 96.6%
to 92.2% because the gated register blocks split load conditions into
blocks of their own, whose rare arms the held bench does not reach.

4. Power by group
=================

``make power-groups POWER_BEFORE=...`` gave the power of each level by group
before (release 2.1's release runs) and after (release 3.0's), at TT on the
workload from its first name at 0.909 ns. Each table's groups equal the
figures of its run's report to within 1 nW. The partition's groups are
given in the following table (mW).

===============  ======  ======  ==========
Group            Before  After   Difference
===============  ======  ======  ==========
clock network    0.746   0.624   -0.122
registers        0.952   0.949   -0.003
combinational    0.296   0.310   +0.014
fakeram_256x128  42.332  22.937  -19.396
total            44.327  24.821  -19.506
===============  ======  ======  ==========

The top's groups are given in the following table (mW). Each partition copy
counts at its own run's figure.

=================  =======  =======  ==========
Group              Before   After    Difference
=================  =======  =======  ==========
clock network      2.744    2.546    -0.199
registers          6.683    5.077    -1.606
combinational      3.099    3.113    +0.014
dnm_bank (4)       177.308  99.283   -78.025
fakeregfile_64x64  35.809   18.300   -17.509
fakeram7_2048x39   9.479    4.323    -5.156
pll_1g             2.801    2.801    +0.000
total              237.924  135.443  -102.481
=================  =======  =======  ==========

The top's register clock power and the share of registers gated are given
in the following table (mW).

============================  ======  =====  ==========
Part                          Before  After  Difference
============================  ======  =====  ==========
clock buffers and inverters   2.744   2.422  -0.323
clock gates                   0.000   0.124  +0.124
ungated register clock pins   5.670   3.417  -2.254
gated register clock pins     0.000   0.657  +0.657
total                         8.415   6.619  -1.795
============================  ======  =====  ==========

1,736 of the top's 4,499 registers (38.6%) are behind a clock gate, against
none before.

Of the gated registers, 582 see no clock edge from the first name on (the
table controller's 128 bits of row data among them).
The saving of the register gates is 1.8 mW of clock power and 1.6 mW of
register power, near the plan's estimate of about 3 mW.

5. Memory access rates
======================

Each memory's measured access rate, the share of core cycles in which its
gated clock runs, against the plan's estimate is given in the following
table. Every pin ran in 100% of cycles before.

=======================================  =====  ============  ===========
Memory                                   Pin    Clocked (%)   Estimate (%)
=======================================  =====  ============  ===========
edge SRAMs ``u_ram0`` to ``u_ram7``      clk    18.0          about 30
``u_complete.u_act0``                    clk    25.6          about 15
``u_complete.u_act1``                    clk    0.0           about 15
``u_sched.u_ctx0``                       rclk   28.0          30 to 90
``u_sched.u_ctx1``                       rclk   54.0          30 to 90
``u_sched.u_ctx2``, ``u_ctx3``           rclk   27.0          30 to 90
``u_sched.u_ctx0`` to ``u_ctx3``         wclk   27.0          30 to 90
``u_sched.u_walk``                       both   82.0          30 to 90
=======================================  =====  ============  ===========

Each gated clock runs in exactly the cycles of its memory's enable, since
the top's gates take the memories' own enables and the partition's widening
adds only the first edge of a core reset, which the workload does not have.
The edge SRAMs run in 18% of cycles against the plan's 30%, so the
partition draws less than the plan's 27.7 mW. ``u_act1`` is not enabled in
the counted window at all, before or after. The memory saving rests on the kit's memory views, which charge 1.345
pJ on every rising edge of a clock pin whatever the chip enable, so it is an
estimate. A compiled SRAM draws far less on a deselected edge, and its
saving would then be that of its clock pin and last clock net.

6. Gate runs and their failing copies
=====================================

The runs beside the held bench, in CI, and their failing copies are given
in the following table (records ``clock_gates_01`` and ``clock_gates_02``).

==================================================  =====================================  =========================================================
Run or copy                                         Result                                 Failure seen
==================================================  =====================================  =========================================================
``make clock-gates``, 74 gates                      pass, 85,259 cycles judged
``make clock-gates-fault``, ``held_open``           fail                                   walk-state read gate open without ``lane_step``
``make clock-gates-fault``, ``missed_access``       fail                                   context SRAM 2's read gate closed in 600 completion reads
``make clock-gates-fault``, ``register_held_open``  fail                                   hash seed gate open in 85,231 cycles
``make clock-gates-fault``, ``missed_clear``        fail                                   ``NAMES_IN`` gate closed at its clear
``make clock-gates-fault``, ``survivor_6``          fail                                   response gate open in 75 cycles
``make gated-reset``                                pass, 24 gated groups at reset values
``make gated-reset-fault``, ``reset_term``          fail                                   ``edge0_lo`` kept after both resets
``make check-xprop``                                pass, 67 gated checks
``make check-xprop-fault``                          fail                                   no known gate edge in reset
==================================================  =====================================  =========================================================

7. Worst paths
==============

The worst paths of the release runs and of flat timing were:

.. code-block:: text

   partition setup/func/SS  +49.9 ps  rst_n to u_ram7.u_macro/ce_in
   partition hold/func/FF   +15.3 ps  l0_req_valid to u_channel0.s1_valid$_SDFF_PP0_/D
   top setup/func/SS        +39.8 ps  name_data[60] to u_front.u_split.p_byte[61]$_DFF_P_/D
   top hold/func/FF         +16.3 ps  u_station1.out_tbl_we$_DFF_P_/QN to u_bank1/tbl_we
   FLAT GATES func ss: 106 gates, 0 held open, enables setup 37.61 ps at u_sched.u_launch.g_entry_gate.u_entry_gate.u_icg/ENA
   FLAT GATES func ff: 106 gates, 0 held open, enables hold 73.32 ps at u_bank1/u_ram7.u_clock_gate.u_icg/ENA
   FLAT GATES shift ss: 106 gates, every one held open by its test enable

The top's worst setup path is the name input, as in release 2.0. The top's
register tree is built after the gated trees so that it counts their depth,
and its mean register arrival rose from 282.2 ps to 297.1 ps, which moves
the name and result budgets' reference with it (record ``gating_route_01``).

8. Release notes
================

The 30 register gates of the top serve the register groups that hold their
value in at least 90% of the workload's cycles. The function, the rate, the
outlines and the pins seen by the chip do not change. Every memory wrapper
gates each of its clock pins with the clock gate wrapper, on the memory's
own enable at the top and on the chip enable without the reset in the
partition, and asserts that the memory's enable implies its gate's. The
top's register groups are gated on their load enable, synchronous reset and
clears, so a core reset alone reaches every gated register (design review
DR-19). In the layout each memory gate takes the place of the SRAM clock tap
buffer with the tap's drive, and the partition's SRAM gates hang on two
leaf buffers of their own. The top's gated trees are built before the
register tree, and every timing and port skew check passes. A compiled SRAM
would save less than the kit's memory views show (design specification,
section 13.4).

``make clock-gates`` checks every gate against its stated enable at every
core clock edge in both directions and reports each gate's open shares.
``make gated-reset`` makes a core reset alone while idle, with the fence
pending and the counters non-zero, and the four-state run requires each
reset gate to give a clean edge in reset. Design review DR-19 to DR-21
each have a run beside the bench. Release 2.1's control mutants 94 and 106
are no longer in the mutant draw. Mutant 94 now changes the outputs and the
bench catches it, and the proof of 106 still runs in CI (design review,
section 9).

The bench took 31 to 37 s before the gated clocks, and the speed grade's
two single-reset runs stay in ``tests/`` (record ``bench_21``). The speed
grade and the layout release cannot be read from the block (design review,
DR-17). The clock gate, gated reset and reset hazard harnesses each repeat
the power-on and the sweep wait, which are not yet shared. Release 2.0 is built again with ``make
release-2.0`` (likewise 1.0, 1.1, 2.1 and 3.0), and with
``ECO_BASE_RELEASE=2.0`` make takes the final layouts from the ECO stage on
release 2.0's layouts instead.

9. Not run
==========

The runs of the gates were made at divider 10 with ``scan_en`` at 0 and on
the RTL only. No netlist ran them, and the sign-off command's gate-level
check runs the held bench. The partition's gate enables are not exercised
with 4 entries a bucket. Power and drop rest on typical-only memory views and
are estimates. No metal fill was added. The bench's twelve entries took 40
and 41 s of RTL simulation in the release runs, at the sign-off command's
40 s mark, which it notes and passes. Local CI (``.ci/run`` with an empty
home folder, in a clean clone of commit cc99b5e, which adds the records to
the release commit) passed 14 of 14 steps in 11.8 minutes, with the bench at
42 s at both levels.
