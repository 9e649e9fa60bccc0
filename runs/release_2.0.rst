=============
Release 2.0
=============

1. Run
======

Release 2.0 was made from commit 0b39f1f in a clean clone with an empty
build folder. ``make signoff`` took both levels through the whole flow at
0.909 ns, rebuilt release 1.1 from commit d5056e7 for the frozen check,
signed each level off whole, and ran flat timing, the PLL check and the
project's checks. Then ``signoff run --release`` ran at both levels on the
same layouts, and ``make handoff`` gathered the hand-off views. The release
runs were made in a second clone of the same commit, beside the locked
limits, on the first clone's build folder, so that the lock check had the
limits to compare.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff (19 minutes)
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: lock, antenna, rebuilt, faults
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release
     SIGNOFF PASS dnm_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release
     SIGNOFF PASS millau_dnm: 31 passed; not applicable: antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

The record check compared every figure with ``runs/signoff.csv``, which the
runs of record grade_route_01 b wrote on the same commit's flow, and all 19
lay within 2% at each level.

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
static drop, partition                VDD 0.163%, VSS 0.151%                        0.3%
static drop, top                      VDD 1.557%, VSS 1.50%, VDDPLL 0.138%          1.7%
power                                 partition 43.14 mW, top 226.78 mW             none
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
mutants                               partition 30 of 30, top 29 of 30; control     85%
                                      20 of 20 and 18 of 20
====================================  ============================================  ======================

At 3,319 cycles per 1,000 names the block matches 331 million names a
second at 1.1 GHz, against 301 million at 1.0 GHz.

The frozen check compared each level with release 1.1's final layout, as
given in the following table.

==========  ====================================  =================
Level       Kept                                  Result
==========  ====================================  =================
partition   ports, outline                        passed
top         ports, pins, pin order, outline       passed
==========  ====================================  =================

The partition's power comes from its workload run with its clock at
0.909 ns (the reference at 9.09 ns and the divider at 10). The top's run
keeps the 10 ns reference of its first clock and the power-on divider, so
its own cells ran at 1.0 ns. They drew 9.6 mW of the top's 226.78 mW (the
rest is the four partitions at their own run's power and the SRAM, register
file and PLL loads), and at 0.909 ns their dynamic power is about 0.9 mW
higher, 0.4% of the total. The drop scales with the current, so the top's
1.557% would read about 1.56%. The SRAM and register file figures rest on
typical-only views and the stated loads, and are estimates.

4. Worst paths
==============

The worst functional paths are given in the following table (ps).

===============  ======  ================================================  ==============================
Path             Slack   Start and end                                     Note
===============  ======  ================================================  ==============================
partition setup  +41.0   ``rst_n`` to ``u_ram7.u_macro/ce_in``             500 ps reset budget, two hold
                                                                           buffers
partition hold   +15.2   ``l1_req_valid`` to ``u_channel1.s1_valid``       request input at its register
top setup        +52.2   ``name_data[28]`` to ``u_front.u_split.p_byte``   three hold buffers at the flop
top hold         +14.6   ``u_station1.out_req_key[66]`` to ``u_bank1``     station to partition pin
===============  ======  ================================================  ==============================

The partition's setup path, from the release run's report:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_ram7.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   ...
                    0.0277    0.0012    0.2667 ^ u_channel1.output_q[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5000    0.7667 v input external delay
        7    9.2292    0.0430    0.0333    0.8481 v _10587_/Y (AND2x2_ASAP7_75t_SL)
        1    0.8820    0.0213    0.0630    0.9111 v _10724_/Y (AO32x1_ASAP7_75t_R)
        1    0.6120    0.0108    0.0324    0.9434 v hold3317/Y (BUFx2_ASAP7_75t_R)
        1    5.3149    0.0350    0.0428    0.9862 v hold3318/Y (BUFx2_ASAP7_75t_R)
                    0.0263    0.0005    0.9867 v u_ram7.u_macro/ce_in (fakeram_256x128)
   ...
                    0.0282    0.0029    1.1077 ^ u_ram7.u_macro/clk (fakeram_256x128)
                             -0.0300    1.0777   clock uncertainty
                             -0.0500    1.0277   library setup time
   ...
                                        0.0410   slack (MET)

The top's setup path:

.. code-block:: text

   Startpoint: name_data[28] (input port clocked by name_clk)
   Endpoint: u_front.u_split.p_byte[26]$_DFF_P_
   ...
                              0.3431    0.3431   clock network delay (propagated)
                              0.4000    0.7431 v input external delay
        4    4.7123    0.0324    0.0425    0.7869 v input1960/Y (BUFx2_ASAP7_75t_R)
   ...
        1    3.2980    0.0251    0.0467    0.9724 v _34112_/Y (AND2x2_ASAP7_75t_R)
        1    0.5638    0.0150    0.0452    1.0176 v hold4362/Y (BUFx4_ASAP7_75t_R)
        1    0.6351    0.0109    0.0300    1.0476 v hold4439/Y (BUFx2_ASAP7_75t_R)
        1    1.0291    0.0127    0.0298    1.0773 v hold4440/Y (BUFx2_ASAP7_75t_R)
   ...
                    0.0274    0.0015    1.1666 ^ u_front.u_split.p_byte[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0522   slack (MET)

The top's hold path:

.. code-block:: text

   Startpoint: u_station1.out_req_key[66]$_DFF_P_
   Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by core_clk)
   ...
                    0.0203    0.0029    0.1728 ^ u_station1.out_req_key[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.9405    0.0208    0.0418    0.2146 ^ u_station1.out_req_key[66]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    4.6545    0.0292    0.0170    0.2316 v _21656_/Y (INVx1_ASAP7_75t_R)
                    0.0300    0.0025    0.2341 v u_bank1/l1_req_key[30] (dnm_bank)
   ...
                    0.0100    0.0020    0.1158 ^ u_bank1/clk (dnm_bank)
                              0.0957    0.2195   library hold time
                                        0.0146   slack (MET)

5. Release notes
================

Release 2.0 is the 1.1 GHz speed grade. It is release 1.1's block laid out
again by the whole flow at 0.909 ns on the same outlines, with the top's
ports, pins, pin order and outline of release 1.1, so a chip takes it in
place of release 1.1 without a floorplan change. A part starts at 1.0 GHz,
and software raises it to 1.1 GHz by the divider sequence (interface
specification, section 7.7). The constraints move ``core_clk`` and the
forwarded clocks to 0.909 ns in the functional mode and change nothing
else.

The first placed runs were read by class before any closure work (record
``grade_place_01``). The partition's two paths at the SRAM closed by
physical means, so the fallback register stage was not taken and the
partition's RTL is that of release 1.1. Each SRAM clock tap is placed on its
measured arrival, 40 ps before the mean register arrival, and the
partition's port budgets are re-split to 340 ps in and 300 ps out (design
specification, section 7). At the top, ``name_clk`` leaves from the tree net
of its capture registers, so the name inputs need no hold buffers at the
port, and in shift mode the name and result ports count from the forwarded
clocks. The north-edge pins come from a pin map of release 1.1's layout
(record ``grade_route_01``). Three hold buffers that global routing's repair
puts back at the capture flop of the worst name path stay on it, where the
path keeps +52.2 ps.

The register port changed in one respect. At a power-on the divider and the
bypass take their reset values one ``reg_clk`` edge after the PLL reset pin
is asserted, and an access waits for the power-on reset to end, because at
divider 11 the divider moved in the same edge as the pin (design review,
sections 7 and 8). Software sees no difference, and ``ID`` still reads
0x444E4D02, so the hand-off manifest names the layout release. The RTL was
frozen at the netlists of runs bank_signoff_01 and top_signoff_01. Since
then release 1.1 changed the identification register and release 2.0 the
register port's power-on order, with the reasons in the design review.

The testbench is held as in release 1.1. The speed grade's runs beside it
take the divider sequence to 11 in mid-traffic, each reset alone during and
after it, both resets together at divider 11, and an access in the first
cycle after each, and each was seen to fail on a changed copy of the
design. The full bucket run catches the top's mutant 30, and control
mutants 94 and 106 survive as in release 1.1 (design review, section 6).
Both die-area goals are met, and nothing is listed in ``signoff/pending``.

The speed grade cannot be read from the block, and a readable grade field
is left to the next functional release (design review, DR-17). The register
port's two faults found by reasoning (design review, R8-1 and R8-4) have no
test, because the simulator releases both reset synchronizers together and
samples the power-on reset on one side of an edge. The PLL's figures at
divider 11 are for the clocking team to confirm (integration notes, section
10). Release 1.1 is built again with ``make release-1.1``, which extracts
commit d5056e7 into ``build/release_1.1/src`` and runs its own flow there,
and likewise releases 1.0 and 2.0. With ``ECO_BASE_RELEASE=2.0``, make
takes the final layouts from the ECO stage on release 2.0's layouts,
rebuilt from its commit.

6. Not run or not checked
=========================

The PLL's figures at divider 11 are the clocking team's for the 1.0 GHz
part and were not confirmed. No netlist was simulated at divider 11: the
speed grade runs (record ``speed_grade_01``) and the full bucket run (record
``mutant_30``) ran on the RTL. The top's mutant 30 survives the held
testbench. The drops' worst points were not located. The GDS has no metal
fill.
