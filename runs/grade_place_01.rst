=============================================
First placed runs at 0.909 ns (speed grade)
=============================================

1. Runs
=======

Both levels were taken through placement and the clock tree stage at
0.909 ns with the constraints of commit b36f442, which move ``core_clk`` to
the new period and change nothing else. The clock, floorplan and repair
scripts were those of release 1.1, and the top read release 1.1's partition
views. The paths were read by class with ``make path-classes`` at SS with
scan flops, clock gates, 5% OCV and the 30 ps setup uncertainty in, before
any closure work. Placement times ideal clocks, the clock tree stage the
built tree with estimated wires.

2. Worst paths by class
=======================

The worst setup path of each class at SS is given in the following table
(ps). Classes with more than 300 ps to spare (scan, register port, resets
into the top's synchronizers) are left out.

==================  ==========  =====================================================  ==========
Class               Placement   Path at the clock tree stage                           Clock tree
==================  ==========  =====================================================  ==========
partition
request to SRAM     +172.6      ``l1_req_op[1]`` to ``u_ram4.u_macro/wd_in[3]``        -6.2
reset to SRAM       +40.7       ``rst_n`` to ``u_ram3.u_macro/ce_in``                  -3.1
SRAM to flop        +56.1       ``u_ram2`` ``rd_out[73]`` to ``syndrome_q[31]``        +72.0
flop to flop        +114.9      ``s3_tag[6]`` to ``rsp_rule[8]``                       +110.9
flop to output      +178.2      ``rsp_child[10]`` to ``l0_rsp_child[10]``              n/a
top
name to flop        +162.9      ``name_data[39]`` to ``u_front.u_split.p_byte[34]``    +84.9
flop to flop        +10.3       ``p_byte[9]`` to ``split_prefix[68]``                  +45.8
flop to SRAM        +20.1       ``depth_q[1][2]`` to ``u_ctx3`` ``ren_in``             +46.4
SRAM to flop        +41.3       ``u_ctx0`` ``rdata_out[12]`` to ``u_launch``           +41.6
result port         +148.6      ``res_ready`` to ``u_results``                         +130.9
==================  ==========  =====================================================  ==========

3. The partition's two paths at the SRAM
========================================

Synthesis at 0.909 ns shortened the read path, so it kept +72.0 ps after
the tree, not the -25 ps that release 1.1's +65.6 ps suggested. The request
inputs were the paths that missed. Their SRAM clock arrived late, as the
clock stage's path to ``u_ram0`` shows:

.. code-block:: text

   clock network delay (propagated)      275.0  ss   148.2  ff   (input reference u_ram5)
   clktap_u_ram0_u_macro_clk/Y            85.2  ss    71.9  ff   (tap on clkbuf_leaf_4_clk)
   u_ram0.u_macro/clk                   1236.7  ss   242.9  ff   (capture, +52.7 and +94.7 ps)
   hold2957/Y hold2958/Y hold2959/Y hold3731/Y   (four hold buffers, 140 ps at SS)

The taps' delay was guessed at 45 ps, while the tap buffer into an SRAM
clock pin and its wire took 58 to 85 ps at SS, so the SRAM clocks arrived
up to 53 ps after the mean at SS and 95 ps at FF. The SRAMs' 50 ps hold
time then took four hold buffers on the request inputs, which lie on the
same inputs' setup paths to the SRAM pins.

Both paths close by physical means, so the fallback register stage of
design review finding DR-14 is not taken and the RTL of the partition does
not change:

- The SRAM clock taps try the six best-ranked tree nets and keep the one
  whose measured arrival is closest to the aim at both corners, and the aim
  lies 40 ps before the mean register arrival at SS (commit ec299ae). The
  SRAM clocks then arrive within 25 ps of the aim.
- The port budgets are re-split for 0.909 ns at 300 ps outside in both
  directions (commit 896a673), from the top's worst station routes of
  release 1.1 (279 ps in, 199 ps out).

The result is given in the following table (ps), before the fixes at the
clock tree stage and after them at global routing, the first stage judged.
Global routing reads setup worse than the clock stage, and its repair stops
at the 20 ps setup margin, which is why flop to flop falls there.

==================  =====================  =====================
Class               Before, clock tree     After, global routing
==================  =====================  =====================
request to SRAM     -6.2                   +82.7
reset to SRAM       -3.1                   +16.0
SRAM to flop        +72.0                  +66.3
flop to flop        +110.9                 +15.9
request hold (FF)   +25.4                  +37.1
==================  =====================  =====================

The routed partition of the same scripts kept +47.5 ps of setup at SS and
+17.6 ps of hold at FF in the flow's final report.

4. The top's name input
=======================

At the first clock tree stage ``name_clk`` left at 275.6 ps at SS and
169.6 ps at FF, while its capture registers were clocked 21 ps later at FF.
The name inputs' hold check took two hold buffers at the port and one at
the capture flop of the worst name path, 125 ps of its setup at SS:

.. code-block:: text

   hold3103/Y (BUFx4_ASAP7_75t_R)   41.6   name_data[39] port buffer
   hold3104/Y (BUFx4_ASAP7_75t_R)   41.7
   hold3275/Y (BUFx4_ASAP7_75t_R)   44.3   at u_front.u_split.p_byte[34]/D
                                    84.9   slack (MET)

The forwarded clocks' taps now aim at the registers behind their own ports,
and ``name_clk`` is taken from a leaf net of its capture registers so that
it leaves at least 30 ps after them at FF (commit 02ac8c2). In shift mode
the name and result ports count from the forwarded clocks as in the
functional mode (commit 4abd9f7). The hold buffers on the worst name path
are given in the following table.

=====================================  ============  ===========
Run                                    Hold buffers  Slack (ps)
=====================================  ============  ===========
release 1.1 at 1.0 ns (routed)         5             +89.9
first clock tree stage at 0.909 ns     3             +84.9
clock tree stage, ``name_clk`` moved   0             +68.9
global routing, ``name_clk`` moved     3             +35.6
=====================================  ============  ===========

The global routing stage's setup repair speeds up the short paths from
``name_data[N]`` to ``p_byte[N]``, and its hold repair then puts three
buffers back at the capture flop, which the later reports show with 72 ps
of hold to spare in every mode and corner. That churn is left as it is in
this release, since the path keeps +35.6 ps.

5. Not checked here
===================

The class tables come from estimated wires. The top's runs read release
1.1's partition views, not those of release 2.0.
