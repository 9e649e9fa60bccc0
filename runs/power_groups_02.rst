=====================================================
Power groups 02: memory clocks and gated registers
=====================================================

1. Run
======

``make power-groups`` now also gives the share of core cycles in which each
memory clock pin is clocked and its enable asserted, the registers behind a
clock gate with their clock pin power, and, with ``POWER_BEFORE``, an
earlier run beside the later one (design specification, sections 12.4.1 to
12.4.3). It was run on release 2.1's sign-off output folders at both
levels, alone and with the same folder as before and after, with four
threads:

.. code-block:: text

   make power-groups BLOCK=dnm_bank THREADS=4 POWER_SIGNOFF=<release 2.1>/build/signoff/dnm_bank_release
   make power-groups BLOCK=dnm_bank THREADS=4 POWER_SIGNOFF=<release 2.1>/build/signoff/dnm_bank_release \
       POWER_BEFORE=<release 2.1>/build/signoff/dnm_bank_release
   make power-groups BLOCK=millau_dnm THREADS=4 POWER_SIGNOFF=<release 2.1>/build/signoff/millau_dnm_release \
       POWER_PARTITION_SIGNOFF=<release 2.1>/build/signoff/dnm_bank_release
   make power-groups BLOCK=millau_dnm THREADS=4 POWER_SIGNOFF=<release 2.1>/build/signoff/millau_dnm_release \
       POWER_PARTITION_SIGNOFF=<release 2.1>/build/signoff/dnm_bank_release \
       POWER_BEFORE=<release 2.1>/build/signoff/millau_dnm_release \
       POWER_PARTITION_BEFORE=<release 2.1>/build/signoff/dnm_bank_release

The top's runs read the partition's abstract and Liberty views from release
2.1's build folder (``MACRO_LEFS`` and ``MACRO_LIBS`` given on the command
line). A single run took 3.9 s (partition) and 4.9 s (top), and a run with
``POWER_BEFORE`` 7.6 s at the top. Every table of the earlier output, up to
the power by unit, is unchanged against release 2.1's log, apart from
the folder's path.

2. Results
==========

Every memory clock pin of both levels is clocked in 100.0% of the core
cycles. The top's lines are given below.

.. code-block:: text

   Instance                   Pin   Macro              Gated  Clocked (%)  Enabled (%)  Estimate (%)
   u_complete.u_act0.u_macro  clk   fakeram7_2048x39   no     100.0        25.6         about 15
   u_complete.u_act1.u_macro  clk   fakeram7_2048x39   no     100.0        0.0          about 15
   u_sched.u_ctx1.u_macro     rclk  fakeregfile_64x64  no     100.0        54.0         30 to 90
   u_sched.u_walk.u_macro     rclk  fakeregfile_64x64  no     100.0        82.0         30 to 90
   Registers behind a clock gate: 0 of 4,499 (0.0%), 0 clock gates

The partition's eight SRAMs are enabled in 18.0% of the cycles, and 2,320
of its 2,574 registers (90.1%) are behind its 8 clock gates, with 0.520 mW
of its 1.593 mW of clock power. The 128 staging registers count as clock
stopped. With the same folder as before and after, every difference is
+0.000 and the memory, clock power and register group tables give each
figure twice.

The gated path at the top was checked on a doctored copy of the top's
folder in the build folder. There, one leaf clock buffer
(``clkbuf_leaf_10_clock_core``) and the tap of ``u_ctx0`` were made
``ICGx1`` cells in the netlist, the clock and output rates of the 37
registers on that leaf set to 0, and the rates of ``u_ctx0``'s clock pins
cut to 30%. Against release 2.1 as before, the run gave the results in the
following table, with the power table of release 2.1 left as it was.

===============================  ======  =====
Figure                           Before  After
===============================  ======  =====
clock gates                      0       2
registers gated                  0       37
share of registers gated (%)     0.0     0.8
registers counted clock stopped  0       37
``u_ctx0`` rclk clocked (%)      100.0   30.0
===============================  ======  =====

3. Failures seen
================

Each input fault below was made in a copy of a sign-off folder, and each
run failed with exit 1 (2 from make):

.. code-block:: text

   the line of u_sched.u_ctx2.u_macro.rclk removed from the activity file:
     power groups: FAIL (pin u_sched.u_ctx2.u_macro.rclk has no activity in .../no_rclk)
   the line of u_complete.u_act1.u_macro.ce_in removed:
     power groups: FAIL (pin u_complete.u_act1.u_macro.ce_in has no activity in .../no_ce)
   the line of u_pll.clk_out removed:
     power groups: FAIL (pin u_pll.clk_out has no activity in .../no_pll)
   u_ctx3's rclk connected to a data net in the netlist:
     power groups: FAIL (clock pin u_sched.u_ctx3.u_macro/rclk is not reached from a clock source)
   in the doctored gated copy, the output of one stopped register given 1e6 transitions a second:
     power groups: FAIL (register u_complete.u_results.entry_q[0][40]$_DFFE_PP_ changes its output with its clock stopped)
   an earlier run without its register clock table:
     power groups: FAIL (a register clock table is needed for both runs or for neither)
   POWER_BEFORE naming a folder without power/instances.tsv and layout/final.def:
     REGISTER CLOCK FAIL: missing or empty file .../no_instances/layout/final.def
   the same folder given to the script alone:
     power groups: FAIL (missing or empty file .../no_instances/power/instances.tsv)

4. Not run or not checked
=========================

Release 3.0's folders do not exist yet, so no run with real clock gates at
the top was made, and the layout session has not seen a gated register of
the top. In the doctored copy the power table and the register clock table
stay release 2.1's, so its power figures do not change. The memory
enable's duty is read as the share of cycles accessed, which holds for an
enable that changes only after a clock edge. The partition's memory figures
come from the partition's own run, and the top does not see its copies'
SRAMs. The groups are still compared with ``report.json`` without a bound.
