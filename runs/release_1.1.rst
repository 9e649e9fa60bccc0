=============
Release 1.1
=============

1. Run
======

Release 1.1 was made from commit 137c031 in a clean clone with an empty
build folder. ``make signoff`` rebuilt release 1.0 from commit 9177173,
took both levels through the ECO stage (record ``eco_01``), signed each off
whole, and ran flat timing, the PLL check and the project's checks. Then
``signoff run --release`` ran at both levels on the same layouts, and ``make
handoff`` gathered the hand-off views. Every recorded figure matched
``runs/signoff.csv``, which holds release 1.0's figures, within the record
check's 2%.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff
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

The clone has no locked limits beside it, so its lock check had nothing to
compare. The release runs were made in the project's own checkout at the
same commit, on the clone's build folder, where the lock check passed. The
frozen check now runs at both levels, so each level has one check more
than in release 1.0.

3. Figures
==========

The frozen check compared each level with its release 1.0 start, as given
in the following table.

==========  ==============================================  ==================================================
Level       Kept                                            Changes
==========  ==============================================  ==================================================
partition   ports, netlist, clock tree, logic               none
top         ports, pins, pin order, outline, placement,     12 cells added, 1 resized, none removed or
            clock tree                                      moved, 59 nets rerouted
==========  ==============================================  ==================================================

The partition's DEF, netlist, SPEF, LEF and Liberty views hash the same as
those of the rebuilt release 1.0 (DEF ``33361d66c543cc82``, netlist
``dbb547db848f7477``, SPEF ``d9d3319cc5abad4e``, LEF
``8a27e3dcd586dd71``). Its GDS is merged again from that DEF, and the file's
bytes differ from the base's.

The flat timing sessions gave the slacks in the following table.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +65.66      +50.28
func    FF      +316.94     +17.53
shift   SS      +679.86     +50.28
shift   FF      +856.43     +17.53
======  ======  ==========  =========

The PLL check and the project's checks gave the figures in the following
table.

====================================  ===========================================  ======================
Check                                 Result                                       Limit
====================================  ===========================================  ======================
nearest cell to the PLL               10.000 um (``u_act1``), no net over the PLL  10 um
PLL load                              ``clock_root/A`` at 12.54 um, 14.1 ps        15 um, 25 ps
reference slew at the PLL             15.2 ps                                      40 ps
partition utilization                 51.95%                                       52% within 1 point
SLVT share                            7.35%                                        25%
channels between partitions           4.700 um                                     10 um
spine density                         67.4%                                        70%
partition port budgets                960 ports, worst slack +71.2 ps              0
four-state reset                      12,450 samples, none unknown                 none unknown
scan shift                            2 partition and 12 top chains, each exact    1,500 flops
====================================  ===========================================  ======================

The worst port budget is ``u_bank2/l0_req_id[0]``, the partition input whose
net the ECO's slew repair buffered (record ``eco_01``): it now passes two
cells in 69.2 um, 278.8 ps against its 350 ps, where release 1.0's worst
port kept +74.2 ps.

The sign-off figures of both levels are those of release 1.0: setup
+65.6 ps and +89.9 ps at SS, hold +16.0 ps and +17.7 ps at FF, static drop
0.139% and 1.42% (from the bumps), power 39.31 and 210.74 mW, die areas
25,415 and 124,745 um2, lines and branches 100% and 100% in the partition
and 98.6% and 96.6% at the top, and 30 of 30 mutants caught at both levels.
The control mutants are caught 20 of 20 in the partition (18 in release
1.0) and 18 of 20 at the top, whose survivors 94 and 106 change no value
that the design uses (design review, section 6). ``make signoff`` took
20 minutes, the release runs 6 and 11 minutes.

4. Worst paths
==============

The worst functional paths of release 1.1 are the paths of release 1.0
(record ``release_1.0``, section 4), with the same start and end points,
stages and slacks within 0.1 ps. They were cut from the release runs of
commit 137c031 and the flat timing sessions of its ``make signoff``, in the
same report files of the release's build folder, and compared line by line
with release 1.0's. Only the top's setup path differs, by 0.002 fF of load
at ``_33586_/Y`` and 0.1 ps of arrival after ``hold3217``. The paths divide
as in the following table (ps), with the columns of release 1.0's record.

===============  ======  ======  ======  ====  ======  ======  =====  ======
Path             Slack   Stages  SRAM    Wire  Logic   Port    Clock  Margin
===============  ======  ======  ======  ====  ======  ======  =====  ======
partition setup  +65.6   7       239.8   0.1   577.7   none    67.1   49.6
partition hold   +16.0   0       none    0.2   46.3    none    21.2   9.3
top setup        +89.9   12      none    0.0   455.7   400.0   22.9   31.4
top hold         +17.7   1       none    1.2   59.8    none    -56.2  99.6
flat setup       +65.66  7       239.80  0.08  579.12  none    76.44  38.91
flat hold        +17.53  0       none    0.20  47.44   none    27.30  2.81
===============  ======  ======  ======  ====  ======  ======  =====  ======

The ECO's cells lie on none of these paths: the changed cones end at
``u_regs.reg_rdata[0]`` and ``[1]`` in the register domain. The excerpts
follow, cut as in release 1.0's record, with times in ns in the level
reports and in ps in the flat reports.

The partition's setup path:

.. code-block:: text

   Startpoint: u_ram0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_channel0.parity_q[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   Fanout       Cap      Slew     Delay      Time   Description
   ...
                       0.0305    0.0041    0.2876 ^ u_ram0.u_macro/clk (fakeram_256x128)
        3   14.0397    0.0130    0.2398    0.5274 ^ u_ram0.u_macro/rd_out[118] (fakeram_256x128)
        2    2.9066    0.0263    0.0804    0.6078 v _15280_/Y (XNOR2x2_ASAP7_75t_R)
   ...
        2    2.6110    0.1276    0.1276    0.8790 v _15284_/SN (FAx1_ASAP7_75t_R)
        2    2.9830    0.0328    0.0854    0.9644 ^ _15288_/Y (XOR2x2_ASAP7_75t_R)
   ...
                       0.0161    0.0001    1.1052 ^ u_channel0.parity_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1052   data arrival time
   ...
                       0.0304    0.0013    1.2205 ^ u_channel0.parity_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.1905   clock uncertainty
                                 0.0105    1.2010   clock reconvergence pessimism
                                -0.0301    1.1708   library setup time
   ...
                                           0.0656   slack (MET)

The partition's hold path:

.. code-block:: text

   Startpoint: u_channel0.output_q[358]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_channel0.entry_q[164]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   Fanout       Cap      Slew     Delay      Time   Description
   ...
                       0.0163    0.0022    0.1307 ^ u_channel0.output_q[358]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    3.8584    0.0306    0.0463    0.1770 v u_channel0.output_q[358]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0306    0.0002    0.1772 v u_channel0.entry_q[164]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1772   data arrival time
   ...
                       0.0222    0.0025    0.1519 ^ u_channel0.entry_q[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0100    0.1619   clock uncertainty
                                -0.0062    0.1557   clock reconvergence pessimism
                                 0.0055    0.1612   library hold time
   ...
                                           0.0160   slack (MET)

The top's setup path:

.. code-block:: text

   Startpoint: name_data[21] (input port clocked by name_clk)
   Endpoint: u_front.u_split.p_byte[21]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   Fanout       Cap      Slew     Delay      Time   Description
   ...
                                 0.2762    0.2762   clock network delay (propagated)
                                 0.4000    0.6762 ^ input external delay
        1    0.6742    0.0135    0.0015    0.6777 ^ name_data[21] (in)
   ...
        1    1.1811    0.0271    0.0587    0.8361 v _33584_/Y (OR4x1_ASAP7_75t_R)
   ...
        4    3.4209    0.0610    0.0713    0.9270 ^ _33586_/Y (AND4x1_ASAP7_75t_R)
   ...
        1    1.4614    0.0261    0.0614    1.0282 v _33702_/Y (AO32x1_ASAP7_75t_R)
        1    0.6883    0.0152    0.0454    1.0737 v hold3217/Y (BUFx4_ASAP7_75t_R)
   ...
                       0.0108    0.0000    1.1320 v u_front.u_split.p_byte[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1320   data arrival time
   ...
                       0.0281    0.0014    1.2533 ^ u_front.u_split.p_byte[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0300    1.2233   clock uncertainty
                                 0.0162    1.2395   clock reconvergence pessimism
                                -0.0176    1.2218   library setup time
   ...
                                           0.0899   slack (MET)

The top's hold path:

.. code-block:: text

   Startpoint: u_station0.out_req_key[27]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by core_clk)
   ...
   Fanout       Cap      Slew     Delay      Time   Description
   ...
                       0.0180    0.0014    0.1729 ^ u_station0.out_req_key[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    2.4576    0.0238    0.0431    0.2160 ^ u_station0.out_req_key[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    3.9331    0.0256    0.0167    0.2327 v _21516_/Y (INVx1_ASAP7_75t_R)
                       0.0258    0.0012    0.2339 v u_bank0/l0_req_key[27] (dnm_bank)
                                           0.2339   data arrival time
   ...
                       0.0100    0.0019    0.1167 ^ u_bank0/clk (dnm_bank)
                                 0.0100    0.1267   clock uncertainty
                                -0.0020    0.1246   clock reconvergence pessimism
                                 0.0916    0.2162   library hold time
   ...
                                           0.0177   slack (MET)

The flat setup path:

.. code-block:: text

   Startpoint: u_bank3/u_ram0.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_bank3/u_channel0.parity_q[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   Fanout     Cap    Slew   Delay    Time   Description
   ...
                           431.88  431.88   clock network delay (propagated)
                    30.28    0.00  431.88 ^ u_bank3/u_ram0.u_macro/clk (fakeram_256x128)
        3   14.68   13.26  239.80  671.68 ^ u_bank3/u_ram0.u_macro/rd_out[118] (fakeram_256x128)
        2    2.93   26.47   79.28  750.96 v u_bank3/_15280_/Y (XNOR2x2_ASAP7_75t_R)
   ...
        2    2.62  128.15  127.98 1023.34 v u_bank3/_15284_/SN (FAx1_ASAP7_75t_R)
        2    3.01   33.08   85.62 1108.95 ^ u_bank3/_15288_/Y (XOR2x2_ASAP7_75t_R)
   ...
                    16.40    0.08 1250.88 ^ u_bank3/u_channel0.parity_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                  1250.88   data arrival time
   ...
                           355.44 1355.44   clock network delay (propagated)
                           -30.00 1325.44   clock uncertainty
                            21.03 1346.48   clock reconvergence pessimism
                                  1346.48 ^ u_bank3/u_channel0.parity_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -29.94 1316.54   library setup time
   ...
                                    65.66   slack (MET)

The flat hold path:

.. code-block:: text

   Startpoint: u_bank3/u_channel1.output_q[503]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_bank3/u_channel1.entry_q[213]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   ...
   Fanout     Cap    Slew   Delay    Time   Description
   ...
                           228.19  228.19   clock network delay (propagated)
                    19.29    0.00  228.19 ^ u_bank3/u_channel1.output_q[503]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    3.97   31.08   47.44  275.63 v u_bank3/u_channel1.output_q[503]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    31.09    0.20  275.83 v u_bank3/u_channel1.entry_q[213]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                   275.83   data arrival time
   ...
                           255.49  255.49   clock network delay (propagated)
                            10.00  265.49   clock uncertainty
                           -12.74  252.75   clock reconvergence pessimism
                                   252.75 ^ u_bank3/u_channel1.entry_q[213]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             5.55  258.30   library hold time
   ...
                                    17.53   slack (MET)

5. Release notes
================

Release 1.1 changes the identification register to 0x444E4D02, whose low
byte is now the revision (interface specification, section 6.2). It is the
release's one RTL change, so the register carries the release. The change
was made on release 1.0's routed databases by the ECO stage (design
specification, section 11, record ``eco_01``). Of the 12 cells that it
added at the top, 10 serve the change, one is a slew buffer and one a hold
buffer, and 6 cells of the old cones were reused where they stood. The
stage's netlist is proved equal to the new synthesis, and the stage was
seen to fail on an incomplete patch and to repair a spoiled constraint to
zero violations (record ``eco_01``). It takes a net from the layout only
where its structure equals a released net's, so its 10 new cells may not be
the fewest. With ``ECO_BASE_RELEASE=`` on the command line, make builds the
current RTL through the whole flow instead of the ECO stage, and CI builds
the partition's views through the flow's own route stage, so that a clone
needs none of the release's history.

Four tests now make the requests of the interface specification, section
8, meet that had no such test, and they found no fault. Every request pair
of that section has such a test. Control mutant 106 survives although a
test now makes row operations and first steps meet in one partition (design
review, section 6). The sign-off command's frozen check judges the
partition against the released netlist only, because it refuses a start
layout that equals the final one. The top's static drop is pessimistic,
because the analysis counts every SRAM with its Liberty power on top of its
stated load (design specification, section 8).

The power figures of the documents now say what the analysis counts, the
routed utilization check holds the one-point band, the partition's input
budget in its configuration is the 350 ps of the constraints, and the
release records give the worst paths (design review, section 5). Release
1.0 is built again with ``make release-base``, which extracts commit
9177173 into ``build/release_1.0/src`` and runs its own flow there, or with
``git checkout 9177173`` and ``make signoff``. The rebuilt DEFs equal the
release's byte for byte.

6. Open
=======

The partition's frozen check compares the netlist only, and its layout's
identity rests on the hashes above. Figures through the SRAMs and the PLL
remain estimates on their typical-only and written views, and the top's
static drop keeps 0.08 points to its share.
