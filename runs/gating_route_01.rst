=================================================
Gating route 01: clock gates in the layout
=================================================

1. Runs
=======

Release 3.0 puts a clock gate in every memory wrapper (44 gates) and 30
register clock gates at the top (design specification, section 13). Each
run below took both levels from synthesis through routing with the flow of
its commit, on release 2.0's outlines, and was judged by the sign-off
command's slack, clocks, electrical, power and ir checks with an output
folder of its own. The flow of every level takes under a minute and a half,
so each idea was judged on the routed layout.

2. Causes and fixes
===================

a. The gate took the place of each SRAM's clock tap, with the wrapper's
   ``ICGx1`` cell. Into an SRAM clock pin it gave a 384 ps edge and took
   217 ps, where the tap buffer had taken about 45 ps, so every edge SRAM of
   the partition was clocked about 150 ps after its aim.

   .. code-block:: text

      clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)             1034.75
      u_ram0.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   1252.29   slew 383.93
      [INFO FLW-0040] u_ram0.u_macro gated from clknet_leaf_1_clk, 378.7 ps late and 178.2 ps early against 225.1 and 115.3

   A session on the clock stage's database swapped the gate through the
   kit's gate cells. ``ICGx8DC_ASAP7_75t_L`` gave 48 ps and a 35 ps edge,
   against 74 ps for ``ICGx4`` and 72 ps for ``ICGx5``, so each memory gate
   takes that cell in the layout.

b. All eight gates of the partition then found their aim on one register
   leaf. The leaf's load rose from the taps' to eight gates' clock pins
   along the 173 um SRAM row, its registers came later, and the staging
   registers, which are port registers behind that leaf, failed the port
   skew limit. The leaf buffer's switching power rose from 14 uW to 49 uW
   and the static drop peaked at it.

   .. code-block:: text

      fail port_skew/func/SS/core_clk: 0.051492 ns (at most 0.04545), g_staging[1].word_q[31]$_DFF_P_/CLK at 0.3001, mean 0.2486
      fail drop/VDD: 0.36643 % (at most 0.3), 2.56 mV at clkbuf_leaf_1_clk (152.766, 88.29)

   A limit of two, and then four, gates a tree net moved the later gates to
   nets 42 to 75 ps after the aim, because no other net arrived near it. The
   eight gates now hang in two groups of four on leaf buffers of their own
   in the row over the SRAM band, and each leaf takes the tree net whose
   measured mean SRAM arrival comes closest to the aim at both corners. The
   SRAMs arrive at 213.5 to 218.1 ps and 241.9 to 246.5 ps against the aim
   of 225.1 ps.

c. At the top the tree builder gave each register gate's output a tree of
   its own in the same call as the register tree, and did not balance the
   two. The gated registers came up to 120 ps after the free ones (up to
   474 ps), and the mean register arrival, from which the port budgets
   count, rose from 266.7 ps to 320.0 ps, away from the port registers.

   .. code-block:: text

      fail port_skew/func/SS/core_clk: 0.048321 ns (at most 0.04545), u_front.u_split.p_byte[32]$_DFF_P_/CLK at 0.2469, mean 0.2952; 299 of 589 port registers over

   Hanging each register gate on an earlier tree net brought each group to
   within 0 to 105 ps of the free registers' mean, but 18 of the 30 gates
   took the root's nets, which slowed the whole tree, and the mean came to
   332.0 ps. That was not kept. The gated trees are now built first, in a
   call of their own, and the register tree after them, so the builder
   counts the depth behind each gate. The clocks check passes with every
   port register within the limit.

d. With the new trees the partition's setup repair took out the input
   buffer of ``l0_req_valid``, which sign-off's electrical check fails.

   .. code-block:: text

      fail port_buffers: 1 ports meet logic with no buffer or pad between: l0_req_valid

   Setup repair after the tree and at global routing now takes out no
   buffer, at both levels.

3. Figures
==========

The sign-off figures of each run are given in the following table. Setup is
at func SS and hold the worst over corners.

===========  =========  ==================  =============  =================================
Run          Level      Setup, hold (ps)    Power (mW)     Clocks, drop
===========  =========  ==================  =============  =================================
release 2.1  partition  +41.0, +15.2        44.33          pass, 0.182%
a            partition  +0.3 (clock stage)  not run        SRAMs 150 ps after the aim
b            partition  +31.3, +6.4         24.85          port skew fails, drop 0.366%
b, leaves    partition  +25.4, +15.3        24.81          pass, 0.206% VDD, 0.248% VSS
d            partition  +49.9, +15.3        24.82          pass; port buffers pass
release 2.1  top        +52.2, +14.6        237.92         pass
c            top        +47.3, +15.7        not judged     port skew fails, 299 of 589
c, split     top        +57.6, +16.9        not judged     pass
d            top        +39.8, +16.3        not judged     pass
===========  =========  ==================  =============  =================================

Flat timing of run d passes in both modes at SS and FF: func setup
+32.50 ps at SS and hold +18.01 ps at FF, shift setup +651.24 ps. The 106
clock gate enables of the flat design meet setup by +37.61 ps at SS and hold
by +73.32 ps at FF, and every gate is held open by its test enable in shift.

4. Not checked
==============

The top's power was not judged in these runs, because the partition's
figure at the top is that of a sign-off run of the same partition layout;
the release runs give it. Drop, drc and lvs at the top were judged only on
run c's first layout.
