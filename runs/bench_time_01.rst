==================================================
Bench time 01: register waits and the gated clocks
==================================================

1. Cause
========

The sign-off command builds the bench with Verilator (``--binary
--timing``). Every blocking register step ends in ``reg_sync``, which waited
with ``wait (reg_done >= target)``. The task is inlined at each of its 303
call sites, each with its own ``target``, so each call site became a trigger
expression and a trigger scheduler of its own. The bench had 317 trigger
schedulers, 303 of them for ``reg_sync``. Every trigger is evaluated at
every check of the active region, and every scheduler is polled twice in
every active pass, so this cost grew with the length of the run and not with
the register traffic.

The release 3.0 bench was profiled on the sign-off command's build, with a
CPU clock sample of ``+test=ecc,sweep_names``. The scheduler and trigger
functions at the head of the profile are listed below.

::

    11.47%  VlTriggerScheduler::resume
     8.03%  VlTriggerScheduler::moveToResumeQueue
     7.77%  Vbench___024root___timing_resume
     6.72%  Vbench___024root___eval_triggers_vec__act__0
     3.72%  Vbench___024root___eval_triggers_vec__act__1
     3.49%  Vbench___024root___eval_triggers_vec__act__3
     3.28%  Vbench___024root___eval_triggers_vec__act__4
     2.42%  Vbench___024root___timing_ready

Instruction counts of ``+test=workload`` (seed 1, top) give the loop
counts. The run has 87,869 time steps, 352,631 checks of the active region
and 176,373 active passes, which is 2.0 passes per step. It made 55.9
million calls each to ``VlTriggerScheduler::resume`` and
``moveToResumeQueue``, which is 317 per pass, almost all on schedulers with
no process waiting.

2. The clock gates
==================

The bench was also built with release 2.1's RTL (commit eaf7f68, before
the clock gating) and otherwise the same command, since the bench is
unchanged since then. The 106 clock gates add 74 edge triggers, from 357 to
431 active triggers. They add no active passes, since the workload makes
exactly 176,373 with either RTL. The counts of ``+test=workload`` with both RTLs are given in the following
table, with the bench as held and with the change of section 3. Scheduler
calls are the trigger scheduler and timing functions, and trigger
evaluation is ``eval_triggers_vec__act``.

==========  ========  ========  ============  ===========  ==============  ========
RTL         Bench     Triggers  Instructions  Scheduler    Trigger         Other
                                (G)           calls (G)    evaluation (G)  (G)
==========  ========  ========  ============  ===========  ==============  ========
2.1         held      357       12.57         2.81         2.53            7.23
3.0         held      431       10.29         2.81         2.74            4.75
2.1         changed   55        7.46          0.14         0.17            7.15
3.0         changed   129       5.17          0.14         0.39            4.64
==========  ========  ========  ============  ===========  ==============  ========

The gates cost 0.2 G of trigger evaluation in this run and save 2.5 G of
logic evaluation, most likely because registers and memories behind a
closed gate are not evaluated. With the same bench, release 3.0's RTL runs
faster than release 2.1's (wall time of ``+test=ecc,sweep_names`` 4.9 to
5.5 s against 6.9 to 8.0 s). The rise from 31.3 and 35.6 s in release
2.1's release runs to 40 to 42 s in release 3.0's is therefore not explained
by the gates, and it was not reproduced here. The held bench took 25.4 to
32.1 s serially on this machine with other jobs on it.

3. Fix
======

``reg_sync`` now loops on ``@(reg_done)`` while ``reg_done`` is below its
target. The wait has the same expression at every call site, so all calls
share one trigger scheduler, and the bench has 15 in all. The task returns
at the time step where ``reg_done`` reaches the target, as before. In a
traced copy of ``+test=core_reset,sweep_ops,sweep_reset``, all 1,705
register completions and the 3 traced returns came at the same times as
with the held bench. No test, check or wait length was changed.

4. Results
==========

The serial run times of each entry are given in the following table, in
seconds, as the mean of two repeats. Each entry was run by the command line
of the sign-off command's own build, the held and the changed bench in turn
with the same load, for the top and for the partition
(``+period_ns=0.909``). The totals of the single repeats were 31.1 and
32.1 s before and 17.3 and 16.8 s after at the top, and 27.6 and 31.2 s
before and 17.0 and 16.8 s after for the partition.

=========================================  ======  ======  =========  =========
Entry                                      Top     Top     Partition  Partition
                                           before  after   before     after
=========================================  ======  ======  =========  =========
``workload``                               2.15    1.05    2.14       1.12
``labels,full_buckets``                    1.56    0.84    1.58       0.86
``table_update``                           6.32    3.79    5.78       3.33
``fence,seed_walks``                       1.42    0.67    1.06       0.61
``rewrite,rowop_first,row_select``         3.46    2.25    3.16       1.87
``reg_reset,speed_both_resets``            3.31    1.39    2.81       1.36
``handshake_reset``                        0.77    0.40    0.70       0.53
``core_reset,sweep_ops,sweep_reset``       2.74    1.28    2.69       1.29
``backpressure``                           1.13    0.67    1.02       0.57
``ecc,sweep_names``                        6.41    2.99    5.80       3.59
``names,speed_divider``                    0.97    0.59    1.30       0.75
``slots``                                  1.36    1.11    1.31       0.98
total                                      31.60   17.04   29.37      16.87
=========================================  ======  ======  =========  =========

The instruction count of ``+test=ecc,sweep_names`` fell from 36.95 G to
16.43 G, and that of ``+test=workload`` from 10.29 G to 5.17 G. In the
changed bench's profile of ``+test=ecc,sweep_names`` the scheduler functions
take about 3% and trigger evaluation about 6%, and the head of the profile
is the design's own logic (edge encoding and action decoding).

The sign-off bench check (``--only bench``) was run at both levels, the held
and the changed bench back to back. Its figures are given in the following
table.

===========  ========  ================  ================  ===================
Level        Bench     Result            rtl_simulation_s  Cycles per
                                                           1,000 names
===========  ========  ================  ================  ===================
top          held      pass, 16 of 16    28.97             3,319
top          changed   pass, 16 of 16    15.10             3,319
partition    held      pass, 15 of 15    26.27             3,319
partition    changed   pass, 15 of 15    16.79             3,319
===========  ========  ================  ================  ===================

An earlier pair of runs gave 27.97 and 14.40 s at the top and 32.22 and
15.88 s for the partition. The workload's figures (``traffic_start_ns``
27476.3, ``steady_start_ns`` 28110.3, ``steady_end_ns`` 31130.6) are
unchanged. ``make bench`` passed all twelve entries in the project's
simulator, in 24.2 s with the held bench and 20.7 s with the changed one,
run one after the other, and the logs of the two are the same line for
line. ``make speed-grade``, ``make reset-hazards``, ``make full-buckets``,
``make clock-gates`` and ``make gated-reset``, whose harnesses include the
same driver, passed. The changed bench failed, as it
should, on a copy of the RTL whose ``ID`` register reads with bit 0
inverted (three errors in ``+test=handshake_reset``).

5. Differences and what was not checked
=======================================

After a power-on the PLL restarts from a register-domain edge, so rising
edges of ``name_clk`` can fall in the same time step as falling edges of
``reg_clk``, where ``reg_sync`` returns. The order of the returning test and
the ``core_cycles`` counter in that step is free, and Verilator now takes
the counter first. Five entries print different figures for this reason:
``core_reset,sweep_ops,sweep_reset`` (cycle counts one higher and the plain
write round trip 26 cycles against 25), ``ecc,sweep_names`` and
``rewrite,rowop_first,row_select`` (one cycle or one name), and
``table_update`` and ``fence,seed_walks``, whose random traffic is drawn in
another order. ``seed_walks`` sent 633 names against 646, and the whole
bench 43,851 against 43,860. Every check passed in both, with no error. In
the project's simulator the held and the changed bench print the same
logs.

Coverage, mutants and the gate-level bench of the sign-off command were not
run, nor CI, and the times of the release runs were not repeated.
