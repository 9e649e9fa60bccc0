=============
Release 4.1
=============

1. Run
======

Release 4.1 mends the register port's wait for a PLL stop in scan capture
(design review DR-24) and reads ``ID`` 0x444E4D04. The top is laid out again
from RTL by release 4.0's flow, and the partition, whose inputs did not
change, is rebuilt equal to release 4.0's. ``make signoff
SIGNOFF_OPTIONS=--record`` ran in a clean clone of commit 3dee6bc with an
empty build folder beside the locked limits and the held testbench. It built
both levels, rebuilt release 4.0 from commit 16df1be for the frozen check,
ran the sign-off command whole on each level, flat timing, the PLL check and
the project's checks, and took 44 minutes. Its failures are given in section
3; the configuration and the four-state check were then corrected, and the
project's checks, ``make flat-timing-1ghz``, ``make clock-arrivals`` and
``make pll-check`` ran again on the same layouts in that clone, moved to
commit c09b1b6. The release runs of section 4 followed.

The partition's final DEF, LEF and three Liberty views are equal byte for
byte to those of release 4.0 rebuilt from its commit (DEF md5
ef9ff5002d74093e34d51d0e598c5d0c); its GDS differs only by the stream's
date. Release 4.0's rebuilt top DEF has md5
da0b8ca04a5b23eea3b349745d6c57bd, as its record gives.

2. The fault and its test
=========================

A ``PLL_CTRL`` write with reset = 1 waits in ``PORT_PLL_WAIT`` until the PLL
control reaches ``PLL_HELD``. Up to release 4.0 that state followed
``PLL_STOPPING`` only once the register side saw the core in reset, and in
test mode the core reset leaves out the stop request (``dnm_resets``), so in
scan capture the core never entered reset and the write was never
acknowledged. In test mode ``test_mode`` already holds the PLL in reset, so
the PLL control now takes the stop as done at once. No other wait of the
register port on a core reset can be prevented by ``test_mode``: the
core-side accesses and the realign handshake wait for the core to answer or
to leave reset, and in capture the core runs on ``ref_clk``.

The reset hazard run ``capture_pll_stop`` powers the block on in scan
capture, clears and loads the table on ``ref_clk``, and writes
0x00000A01 and 0x00000B01, each followed by 0x00000A00, with names in
flight. Each write must be acknowledged within 2,000 ``reg_clk`` cycles
without ``reg_err``, with no core reset and ``PLL_STATUS`` reading 0, and
every result is checked.

.. code-block:: text

   release 4.1 RTL (make reset-hazards)
     PLL_CTRL write of 0x00000a01 in scan capture: ... acknowledged after 3 reg_clk cycles
     PLL_CTRL write of 0x00000a00 in scan capture: ... acknowledged after 1 reg_clk cycles
     PLL_CTRL write of 0x00000b01 in scan capture: ... acknowledged after 3 reg_clk cycles
     729 names sent, 729 results checked, 0 errors
   faulty copy without the mend (make reset-hazards-fault)
     ERROR at 65191.300 ns: ... write of 0x00000a01 to 0x004 not acknowledged within 2000 reg_clk cycles
     ERROR at 88111.300 ns: ... write of 0x00000b01 to 0x004 not acknowledged within 2000 reg_clk cycles
     BENCH FAIL 2 errors

Run by hand against release 4.0's ``dnm_regs``, the run fails on the same two
writes and on the ``ID`` read. With the mend taken out, every bench run and
every other reset hazard run still passed, so this run is the only one that
holds the mend (design review R41-1).

3. The held testbench and ``ID``
================================

The interface specification, section 6.2, raises the ``ID`` revision for a
release that changes the function, so release 4.1 reads 0x444E4D04. The
testbench is held as at release 3.1, and its register table expects
0x444E4D03 at every power-on, so every bench run ends with ``BENCH FAIL``.
Over the twelve runs there are 36 errors, all of them reads of ``ID`` in
five forms, which ``tests/cases/bench_listed_misses.txt`` lists:

.. code-block:: text

   32  register 0x000 reads 0x444e4d04, expected 0x444e4d03 (mask 0xffffffff)
    1  ID revision reads 0x444e4d04, expected 0x00000003 (mask 0x000000ff)
    1  read of 0x000 acknowledged as the reset came gave 0x444e4d04
    1  first read of 0x000 after a register reset gave 0x444e4d04, err 0
    1  first access after the register reset read 0x444e4d04, err 0

The sign-off checks that need a passing run cannot judge the design: bench,
gate simulation, coverage and mutants, power and static drop (the workload
runs on the final netlist), and the goals taken from them. They stand in
``tb/pending`` at both levels, under the held list's row for items that the
held testbench fails. ``make bench`` counts a run whose every error is one of
the listed reads as a listed miss and fails on any other error; with ``ID``
at 0x444E4D05 it failed. The harnesses in ``tests/`` check ``ID`` at
0x444E4D04 themselves.

The held testbench was later raised to revision 0x04. Section 7 gives the
sign-off runs that followed, in which none of these items is open.

The first ``make signoff`` run failed at the partition with the frozen
check, whose start was release 4.0's partition: ``frozen.start is the final
layout itself``. The partition's configuration has no frozen table since.
It failed at both levels with power, static drop and the goals, which
``tb/pending`` did not yet list, and in the project's checks with the
four-state check, whose own ``ID`` read expected 0x444E4D03.

To see what the held testbench would give on this release, the same
checks ran with ``--only`` on the same layouts in a copy of commit 24bb704
whose register table expects revision 0x04 and which has no ``tb/pending``.
This is not sign-off, since the copy changes a held file, and its bench
times ran beside other runs.

.. code-block:: text

   signoff run signoff/millau_dnm.toml --only bench,gatesim,coverage,mutants,power,ir,goals
     PASS bench 12 runs; coverage lines 99.43%, branches 98.51% (396 of 402)
     PASS gatesim 24 of 24; mutants 30 of 30, control 20 of 20
     PASS power 35.89 mW (top cells and macros); ir 1.091%; goal bench_cycles_per_1000_names 3319
   signoff run signoff/dnm_bank.toml --only bench,gatesim,coverage,mutants,power,ir,goals
     PASS bench 12 runs; coverage 100% and 100%; gatesim 24 of 24; mutants 30 of 30, 20 of 20
     PASS power 24.78 mW; ir 0.240%; goal power_mw 24.78 (at most 32)

The goals check failed in both runs only for the die area, which an
``--only`` run does not measure. With four partitions at 24.78 mW the top
comes to 135.0 mW, against release 4.0's 134.83 mW.

4. Verdicts
===========

The verdict lines of the runs were:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--record on commit 3dee6bc (44 minutes)
     SIGNOFF FAIL dnm_bank: 21 passed; failed: frozen, power, ir, goals;
       open: bench, coverage, mutants, gatesim
     SIGNOFF FAIL millau_dnm: failed: power, ir, goals; open: bench, coverage, mutants, gatesim
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 7 passed, 1 failed (four-state reset, its ID read)
   make project-checks on commit c09b1b6, same layouts
     project checks: 8 passed, 0 failed

5. Targets before and after
===========================

Release 4.0's figures (record ``release_4.0``) and release 4.1's, from the
runs of sections 1 and 3, are given in the following table. Figures marked
(copy) come from the copy of section 3 and are not sign-off.

====================================  ========================================  ========================================  ======================
Target                                Release 4.0                               Release 4.1                               Limit
====================================  ========================================  ========================================  ======================
power, workload at 0.909 ns           partition 24.78 mW, top 134.83 mW         partition 24.78 mW, top 135.0 mW (copy)   32.0 and 170.0 mW
setup, func SS                        partition +58.5 ps, top +32.0 ps          partition +58.5 ps, top +23.9 ps          0
hold, FF                              partition +15.8 ps, top +16.8 ps          partition +15.8 ps, top +17.3 ps func,    0
                                                                                +12.4 ps shift
flat timing, func SS and FF           setup +27.93 ps, hold +17.13 ps           setup +20.31 ps, hold +17.13 ps           0
flat timing, shift SS and FF          setup +719.70 ps, hold +17.13 ps          setup +657.87 ps, hold +17.13 ps          0
flat timing at 1.0 ns, func           setup +118.93 ps, hold +17.13 ps          setup +111.31 ps, hold +17.13 ps          0
clock gate enables, flat, func        106 gates, setup +39.98 ps SS, hold       106 gates, setup +32.19 ps SS, hold       0
                                      +77.62 ps FF                              +72.24 ps FF
static drop, partition and top        0.240% and 1.089%                         0.240% and 1.091% (copy)                  0.3% and 1.7%
SLVT share                            partition 0.31%, top 3.87%                partition 0.31%, top 5.23%                25%
spine density                         66.9%                                     67.3%                                     70%
partition port budgets                960 ports, worst +22.5 ps                 960 ports, worst +20.1 ps                 0
coverage, lines and branches          top 99.43% and 98.51%, partition 100%     the same (copy)                           90%
mutants                               30 of 30 at each level                    30 of 30 at each level (copy)             85%
top register clock arrival at SS      mean 296.6 ps, spread 47.6 ps             mean 288.8 ps, spread 41.5 ps             none
====================================  ========================================  ========================================  ======================

The die areas, utilization, channels, scan chains (12, longest 1,459), PLL
conditions and rate (3,319 cycles per 1,000 names, copy) are as in release
4.0. The top's own setup margin fell by 8.1 ps, with its worst path still
the name input (``name_data[103]`` to ``u_front.u_split.p_byte[98]``), and
its SLVT cells rose from 940 to 1,285 after the new netlist's repair. Neither
was traced further. ``make clock-arrivals`` puts the top's port registers
at -7.0 to +12.7 ps about the mean, and sign-off's port skew is 10.9 ps.

6. Release runs
===============

``signoff run --release`` ran at each level on the same layouts in that
clone, moved to the release commit c6bc549, and ``make handoff`` followed.
``make release-4.1`` then rebuilt both levels from that commit in the
working checkout in 3.5 minutes. Local CI (``.ci/run`` with an empty home folder, in a
clean clone of commit bab8272) passed 14 of 14 steps in 20.2 minutes,
beside the top's sign-off run; its bench step names all twelve runs listed
misses.

.. code-block:: text

   signoff run signoff/dnm_bank.toml --release (11 minutes)
     SIGNOFF FAIL dnm_bank: 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
       not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release (25 minutes)
     SIGNOFF FAIL millau_dnm: 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, levels, goals;
       not applicable: antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)
   make release-4.1
     final DEFs ef9ff5002d74093e34d51d0e598c5d0c and e6c0feadc73c75e54950253087eb87d3

Run again without ``--release`` on the same layouts and commit, both
levels read SIGNOFF OPEN:

.. code-block:: text

   signoff run signoff/dnm_bank.toml
     SIGNOFF OPEN dnm_bank: 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   signoff run signoff/millau_dnm.toml
     SIGNOFF OPEN millau_dnm: 23 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals

The release bars allow nothing open, so the items of ``tb/pending`` fail
there, and the top's levels check fails because the partition's report
does. Every other check passed at both levels, among them lock on the
locked limits and the held testbench, record (14 of 14 figures at each
level), equiv, rtl, crossings, slack, electrical, clocks, routing, LVS and
DRC, and at the top frozen (release 4.0's ports, pin shapes, pin order and
outline, 0 changes). The hand-off manifest names layout release 4.1 and
commit c6bc549.

7. Sign-off with the held testbench at revision 0x04
====================================================

The held testbench's register table now expects ``ID_REVISION`` 0x04, and
nothing else in the held files changed. Copied in as the lock gives it
(``signoff lock``: 0 of 12 locked files changed), every run of ``make
bench`` passes (12 of 12). The rows of ``tb/pending`` went, since nothing
failed under them any more, and with them the list of ``ID`` reads that
``make bench`` counted as listed misses: ``make bench`` fails on any error
again, as in release 4.0 (commit 66b2063). The harnesses in ``tests/``
check ``ID`` against the held table's value again (commit 4424bba), and
``make reset-hazards``, ``speed-grade``, ``full-buckets``, ``clock-gates``
and ``gated-reset`` pass.

The partition's frozen table takes release 3.1's partition as its start
again, with ports, pins and outline, as for release 4.0. ``make
release-3.1`` rebuilt release 3.1 from its commit in about 12 minutes,
through release 3.0 and the ECO stage, with final DEFs of md5 01eacf2c
(partition) and 86fc06ae (top), as its record gives.

The runs below used the layouts of section 1, unchanged (final DEFs
ef9ff500 and e6c0fead, the md5s that ``make release-4.1`` rebuilds), in a
new clone that uses the build folder of section 1, moved to each commit
named. The bench and power figures
were recorded first with ``--only bench,power --record`` at each level. The
top's first power figure, 35.89 mW, was taken while the partition's own
sign-off folder still held the failed run of section 6, so no partition
counted. It was recorded again with ``--only power --record`` after the
partition's release run: each partition then counted with the 24.78 mW of
its run, and the top came to 135.01 mW.

.. code-block:: text

   signoff run signoff/dnm_bank.toml --release, commit ea61ca1 (16 minutes, beside local CI)
     PASS lock, bench 15 of 15, coverage lines 100% (84 of 84) and branches 100% (20 of 20)
     PASS mutants 30 of 30 (1 set aside by rule), control 20 of 20; gatesim 24 of 24
     PASS power 24.78 mW; ir 0.240% VDD, 0.203% VSS; goals die 25,415 um2, power 24.78 mW
     PASS frozen against release 3.1: ports, pins, outline, 0 changes
     PASS slack: setup +58.5 ps func SS, hold +15.8 ps FF; record 20 of 20
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release, commit 571f6ad (26 minutes)
     PASS lock, bench 16 of 16, coverage lines 99.432% (1,051 of 1,057), branches 98.507% (396 of 402)
     PASS mutants 30 of 30, control 20 of 20 (1 other proved equivalent); gatesim 24 of 24
     PASS power 135.01 mW; ir 1.091% VDD, 0.138% VDDPLL, 1.047% VSS
     PASS goals: rate 3,319 cycles per 1,000 names, die 124,745 um2, power 135.01 mW
     PASS frozen against release 4.0: ports, pins, pin order, outline, 0 changes
     PASS levels: the partition's report says PASS
     PASS slack: setup +23.9 ps func SS, hold +17.3 ps func FF, +12.4 ps shift FF; record 20 of 20
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
   make handoff, commit 571f6ad
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

Every check of both levels passed, with the release bars. The figures equal
those that the copy of section 3 measured, and the timing, area and record
figures those of sections 5 and 6. The hand-off manifest names layout
release 4.1 and commit 571f6ad for all 21 files. ``make handoff`` streamed
both GDS files again, because the clone's ``flow/common/gds.py`` was newer
than them (the stream rule follows file dates); record for record, apart from
the dates in the stream headers, they equal the streams of ``make
release-4.1``. Sign-off's DRC and LVS read the streams made before, from the
same DEFs.

Local CI (``.ci/run`` with an empty home folder, in a clean clone) passed
14 of 14 steps on commit ea61ca1 in 24.6 minutes, beside the partition's
release run, and on commit d0374af in 22.7 minutes with nothing else
running. Its sign-off steps passed bench, coverage and mutants at both
levels, in 343 and 341 seconds, where they took 294 and 273 seconds with
every bench run failing on ``ID``.

8. Not run
==========

``make clock-gates-netlist`` and ``make power-groups`` were not run on
release 4.1's layouts. Finding R41-4 (a PLL reset pin released for one
``reg_clk`` cycle at the end of the power-on hold) is open and has no test
in the project. The bench ran at seed 1 and the layouts at one placement
seed. Power and drop rest on typical-only memory views and are estimates. No
metal fill was added. ``make signoff`` was not run whole after the partition's
frozen start changed to release 3.1, so its time with both rebuilds was not
measured.
