=======================================================
Bench 21: divider 11, full buckets and the speed grade
=======================================================

1. Changes
==========

Release 2.0 ran the workload with the core clock at the power-on divider, so
the top's activity for power was taken at 1.0 ns (design review, DR-16). The
speed grade runs and the full bucket run stood beside the held testbench, so
the sign-off command's mutant and gate-level checks never ran them, and the
top's mutant 30 survived (record ``mutant_30``). The bench now contains all
three, and nothing in it was removed.

``test=workload`` raises the core clock to divider 11 by steps 1 to 4 of the
divider sequence (interface specification, section 7.7) before it loads its
table, and prints ``FIGURE traffic_start_ns`` where its names start. The
partition's sign-off passes its clock's 0.909 ns, and the bench takes the
reference as eleven times it, rounded to 10 ps, so both levels run with a
10 ns reference and reach 0.909 ns at divider 11. The bench's core clock
period check follows the divider.

Three tests were added, each joined to an existing entry of the bench list
in ``design.json`` and ``designs/dnm_bank.json``:

=======================================  ====================================================================
Entry                                    Added test
=======================================  ====================================================================
``+test=labels,full_buckets``            one bucket in every partition copy and channel filled to all eight
                                         entries in eight phases, every entry looked up by name and one
                                         label below it, as in ``tests/full_buckets_tb.sv``
``+test=names,speed_divider``            divider 11 written with reset 0 and with the reset write (both
                                         ignored), then the sequence to 11 in mid-traffic and 1,500 cycles
                                         of traffic at divider 11
``+test=reg_reset,speed_both_resets``    the sequence to 11 in mid-traffic and a power-on there, twice, with
                                         a register-domain read and then a core-side read in the first
                                         cycle after it, then traffic at divider 10
=======================================  ====================================================================

Every result is checked against the bench's reference model. The speed grade
tests reach nothing inside the design, so they judge the PLL through the
ports: ``PLL_CTRL`` and ``PLL_STATUS`` reads, ``name_clk`` and ``res_clk``
measured over 500 cycles after each divider change and power-on, the core
clock stopped while the PLL is held, no result from a name dropped by a core
reset, and after each power-on ``name_clk`` restarting 16 to 20 ``reg_clk``
cycles after the reset pins rise and the first name taken no earlier than
lock and a clear sweep allow. ``make speed-grade``, ``make full-buckets`` and
their harnesses are unchanged.

The PLL model's own check read the reset pin in the instant of a divider
move, and so passed on release 1.1's register port (record
``speed_grade_01``, section 3). It now judges the move 1 ps later and fails
unless the reset pin was already high before the move, because the divider
may change only while the PLL is held in reset (integration notes, section
4). The check starts when the PLL leaves its first reset after time 0.

The sign-off configurations of both levels count the workload's power from
``traffic_start_ns``. The command took this window beside the limits' own
``[power]`` table at both levels.

2. Bench entries
================

The run times of the sign-off command's bench check at the top are given in
the following table, before the change (commit b9e7b87) and after it. Time is
the simulator's wall time of each run, with the bench check alone on the
machine, and simulated is where the run ended. Each test's watchdog is
200 us (300 us for ``table_update``), so an entry of two tests has 400 us.

=========================================  =========  =========  =========  =========
Entry                                      Before     Before     After      After
                                           (s)        simulated  (s)        simulated
=========================================  =========  =========  =========  =========
``workload``                               1.58       34 us      1.91       32 us
``labels`` (``,full_buckets``)             0.41       9 us       2.11       47 us
``table_update``                           6.22       135 us     6.36       135 us
``fence,seed_walks``                       1.07       24 us      1.23       24 us
``rewrite,rowop_first,row_select``         3.47       64 us      3.11       64 us
``reg_reset`` (``,speed_both_resets``)     0.75       17 us      3.40       69 us
``handshake_reset``                        1.20       17 us      0.84       17 us
``core_reset,sweep_ops,sweep_reset``       2.70       69 us      2.76       69 us
``backpressure``                           1.04       22 us      1.08       22 us
``ecc,sweep_names``                        6.47       161 us     6.73       161 us
``names`` (``,speed_divider``)             0.27       5 us       1.28       23 us
``slots``                                  1.41       22 us      1.64       22 us
total                                      26.6                  32.4
=========================================  =========  =========  =========  =========

The sum varies with the other work on the machine. Two later runs of the
top's bench check, with other jobs on the machine, gave 36.4 s and 33.1 s,
and one of the partition's gave 32.8 s. The release 2.0 bench, exported from
commit b9e7b87 into the build folder and run just before the 33.1 s run,
gave 23.8 s. The new tests therefore add 6 to 9 s and leave 3.6 s to the
40 s mark at the slowest run. The first runs of both levels were made side
by side and took 41 s each, and the command noted the 40 s mark then.

3. Results
==========

The figures of the sign-off checks are given in the following table. The
"before" column is release 2.0 (record ``release_2.0``), with the bench times
of section 2.

==============================  ===============================  ===============================
Figure                          Before                           After
==============================  ===============================  ===============================
bench, top and partition        pass, 23.8 to 26.6 s             pass, 32.4 to 36.4 s
coverage, top                   98.6% lines, 96.6% branches      98.6% lines, 96.6% branches
coverage, partition             100%, 100%                       100%, 100%
mutants, top                    29 of 30, control 18 of 20       30 of 30, control 18 of 20
mutants, partition              30 of 30, control 20 of 20       30 of 30, control 20 of 20
gatesim, partition              pass                             pass, 24 of 24
gatesim, top                    pass                             pass, 24 of 24
rate                            3,319 cycles per 1,000 names     3,319 cycles per 1,000 names
workload core clock             partition 0.909 ns, top 1.0 ns   0.909 ns at both levels
==============================  ===============================  ===============================

``make bench`` passed all twelve entries in the project's simulator, and
``make speed-grade``, ``make reset-hazards`` and ``make full-buckets`` passed
with the changed PLL model.

The top's mutant 30 (``corrected_data`` bit 404 of ``u_bank1.u_channel0``
stuck at 1) is caught by the new entry:

.. code-block:: text

   30,all,caught,"test=labels,full_buckets",rtl/dnm_bank_channel.sv:219: u_bank1.u_channel0.corrected_data[404] stuck at 1

The control survivors 94 and 106 are those of release 2.0 (design review,
section 6).

The workload's steady state of 1,000 names took 3,319 cycles at both
periods, 3,319 ns at 1.0 ns before and 3,020.3 ns after (28,110.3 to
31,130.6 ns, 0.910 ns a cycle, since the PLL model rounds its half period to
1 ps). The partition's bench check read its clock as applied at 0.9121 ns
on average against 0.909 ns.

The power check was run alone (``--only power``) on release 2.0's layouts,
with the workload's activity at divider 11. Without the whole sign-off run
the top counts each partition copy by its Liberty view alone, so the top's
totals below are not the release figure of 226.78 mW, and only its own cells
(clock network, registers and combinational cells) compare. The results are
given in the following table.

=============================================  ================  ==================
Run                                            Partition total   Top's own cells
=============================================  ================  ==================
release 2.0, whole run                         43.14 mW          9.6 mW at 1.0 ns
divider 11, whole run                          43.03 mW          10.50 mW
divider 11, from ``traffic_start_ns``          44.33 mW          12.53 mW
=============================================  ================  ==================

The window runs from 27,476.3 to 31,856.3 ns, and leaves out the power-on,
the divider sequence and the table load, which are idle for the core.

4. Runs seen to fail
====================

Each new test was seen to fail on a faulty copy of the design. The RTL copies
were made in the build folder and run in the simulator with the bench's file
list pointed at them, both as the joined entry and as the new test alone.
The results are given in the following table.

==================================  =================================================  ==============================================
Copy                                Fault                                              Runs that failed
==================================  =================================================  ==============================================
release 1.1's register port         at a power-on the divider moves in the edge that   ``speed_both_resets`` and its entry, by the
                                    raises the PLL reset pin                           PLL model (2 errors)
``divider_any_write``               ``PLL_CTRL.div`` taken on every write              ``speed_divider`` and ``names,speed_divider``
``divider_never_taken``             ``PLL_CTRL.div`` never taken                       ``workload``, ``speed_divider``,
                                                                                       ``speed_both_resets`` and their entries
``short_power_on_hold``             the power-on hold counts 4 ``reg_clk`` cycles      ``speed_both_resets`` and its entry
mutant 30                           entry 7, data bit 5, stuck at 1 in channel 0 of    ``labels,full_buckets`` (sign-off mutant check)
                                    ``u_bank1``
==================================  =================================================  ==============================================

On release 1.1's register port both power-ons at divider 11 of
``speed_both_resets`` run alone failed:

.. code-block:: text

   ERROR: macros/pll_1g.sv:96: pll_1g: divider changed to 10 at 18958.800 ns while the PLL was not held in reset
   ERROR: macros/pll_1g.sv:96: pll_1g: divider changed to 10 at 36343.800 ns while the PLL was not held in reset

``workload`` and ``speed_divider`` pass on that copy, because release 1.1
raises the divider correctly and its fault shows only at a power-on from
divider 11. On ``divider_never_taken`` the workload failed at step 2 of the
sequence and on the core clock period:

.. code-block:: text

   ERROR at 1066.300 ns: register 0x004 reads 0x00000a01, expected 0x00000b01 (mask 0xffffffff)
   ERROR at 1468.300 ns: core clock period 1.000 ns, expected 0.909 ns

On the same copy both clock measurements after the sequence read
1.0000 ns against 0.909 ns. On ``short_power_on_hold``:

.. code-block:: text

   ERROR at 18961.300 ns: name_clk restarted 6.8 reg_clk cycles after the power-on, the PLL held for 16

Release 1.1's routed top netlist (rebuilt by ``make release-1.1``) was run
through the sign-off command's gate-level check with a scratch configuration
in the build folder whose files name that netlist and its DEF. The entry
``reg_reset,speed_both_resets`` failed on the synthesized and the final
netlist from all four starts, and the other eleven entries passed, as on the
RTL copy:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 250 s
   fail final/test=reg_reset,speed_both_resets: fails from seed1, seed2, seed3, ones:
     %Error: pll_1g.sv:96: ... pll_1g: divider changed to 10 at 34088.800 ns while the PLL was not held in reset

The gate-level runs have no delays, so the setup that release 1.1 misses at
divider 11 (design review, DR-17) cannot fail them, and ``workload`` and
``speed_divider`` pass on that netlist.

Two checks of the new tests were each seen to fail once on a scratch copy of
the bench. With every accepted name counted as dropped at a core reset, the
check of dropped names reported names that had returned before the reset.
With the clear sweep taken as 400 cycles, the first-name check failed at
both power-ons (585 cycles after the restart).

5. Not run or not checked
=========================

The following was not run or not checked:

* ``speed_core_reset`` and ``speed_register_reset`` were not joined, to keep
  the bench well under 40 s. They run in ``make speed-grade`` as before.
* The bench cannot see the PLL pins, so the bypass pin, the exact edge at
  which the reset pin falls and the divider while held are judged only by the
  PLL model's check and by the clocks at the ports. The harness of
  ``make speed-grade`` still watches the pins.
* The check that no port answers during the power-on and the stopped-clock
  monitor of the speed grade tests were not seen to fail.
* ``full_buckets`` in the bench repeats the harness's code, and the two
  copies must be kept alike by hand.
* No whole sign-off run was made, so the top's power with each partition at
  its own run's power, the static drop and the release figures were not
  taken again at divider 11.
