=============================================
Power groups 01: release 2.0's power by group
=============================================

1. Run
======

``make power-groups`` was run on the sign-off output folders of release
2.0 at both levels, with four threads:

.. code-block:: text

   make power-groups BLOCK=dnm_bank THREADS=4 POWER_SIGNOFF=<release 2.0>/build/signoff/dnm_bank
   make power-groups BLOCK=millau_dnm THREADS=4 POWER_SIGNOFF=<release 2.0>/build/signoff/millau_dnm

Each run first measures the clock power of every register in a layout
session on the sign-off run's DEF, TT parasitics and workload activity, and
then prints the tables of the design specification, section 12.4, from the
sign-off run's power table, activity file and final netlist. The top's run
reads the partition's report for the power of each copy. The runs took
5.6 s (partition) and 5.9 s (top).

.. code-block:: text

   power groups: millau_dnm from .../build/signoff/millau_dnm, log in build/millau_dnm/power_groups/register_clock.log
     REGISTER CLOCK pins annotated: 102464
     REGISTER CLOCK 4499 registers in build/millau_dnm/power_groups/registers.tsv
   Clock power: network 2.485 mW, register clock pins 5.201 mW, together 7.686 mW
   Layout session against instances.tsv: largest difference of a register's internal power 0.049%

2. Groups against the report
============================

The groups of each level add up to the figures of its sign-off report, as
given in the following table (mW). Every difference is below 1 nW.

======================  =========  =========  ==========  ==========
Figure                  Partition  report     Top         report
======================  =========  =========  ==========  ==========
clock_power_mw          0.519      0.519      2.485       2.485
sequential_power_mw     0.423      0.423      5.616       5.616
combinational_power_mw  0.050      0.050      1.516       1.516
macro_power_mw          42.147     42.147     217.168     217.168
power_mw                43.139     43.139     226.785     226.785
======================  =========  =========  ==========  ==========

The sign-off report counts fill and tap cells as combinational, and they
draw nothing. Its macro figure of the top is the Liberty figure of the SRAMs,
register files and PLL (33.013 mW), their stated loads (11.6 mW) and four
times the partition's 43.139 mW. The clock network holds the clock tree and
taps only, and the PLL counts as a macro. In the layout session every
register's internal power on the workload lay within 0.049% (top) and
0.012% (partition) of the sign-off power table, so the session reads the
same layout, parasitics and activity.

3. Results
==========

The top's registers draw 5.201 mW at their clock pins, and the clock network
2.485 mW, together 80% of the 9.617 mW of the top's own cells. 4,251 of the
4,499 registers hold their value in at least 90% of the workload's cycles,
and their clock pins draw 4.933 mW, 64.2% of the top's clock power. The
largest groups are ``u_complete.queue_q`` (336 registers, 99.9% held,
5.18%), the stations' ``out_req_key`` (288, 96.7%, 4.40%) and
``u_complete.u_results.entry_q`` (240, 99.1%, 3.75%). Only six registers of
the front end's label split hold in fewer than half of the cycles.

4. Failures seen
================

Each input fault below was made in a copy of the partition's sign-off
folder, and each run failed:

.. code-block:: text

   no activity file:
     REGISTER CLOCK FAIL: missing or empty file .../activity/activity.tcl
     power groups: FAIL (missing or empty file .../power/instances.tsv)
   the total of one line of the power table replaced by n/a:
     power groups: FAIL (.../power/instances.tsv line 1000 not read: FILLER_101_3233 FILLER_ASAP7_75t_R 0.0 0.0 0.0 n/a)
   the duty of one activity line removed:
     REGISTER CLOCK FAIL: .../activity/activity.tcl line 500 not read: set "::so::activity(_10464_.A)" {670256}
   clkbuf_0_clk made an AND2x2 cell in the netlist:
     power groups: FAIL (logic cell clkbuf_0_clk (AND2x2_ASAP7_75t_R) on clock net clk)
   a clock source that is not a port:
     power groups: FAIL (clock source clk_nonexistent is not a port of .../layout/final.v)

5. Not run or not checked
=========================

The top's workload ran with its core clock at 1.0 ns, the power-on divider,
and its figures change when the workload runs at divider 11. A register's
clock power is its clock pin's internal power at TT. The power of the clock
net into that pin is in the network's row, and the clock power inside the
SRAMs and register files is not split from their Liberty figure. The
synthesized gates of the top carry no unit name and are not shared out
among the units. The partition copies count at the partition's own run,
not at the top's traffic. The SRAM and register file figures rest on
typical-only views and the stated loads, and are estimates.
