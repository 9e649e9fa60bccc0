=============
Release 1.0
=============

1. Run
======

Release 1.0 was made from commit 9177173 in an empty build folder. ``make
signoff`` ran to the end and built both levels to GDS, signed each off
whole, and ran flat timing, the PLL check and the project's checks. Then
``signoff run --release`` ran at both levels on the same layouts, and ``make
handoff`` gathered the hand-off views. The layouts and the sign-off figures
are those of runs bank_signoff_02 and top_signoff_02, and every recorded
figure matched ``runs/signoff.csv`` within the record check's 2%.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

3. Figures
==========

The flat timing sessions gave the slacks in the following table.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +65.66      +50.28
func    FF      +316.94     +17.53
shift   SS      +679.88     +50.28
shift   FF      +856.44     +17.53
======  ======  ==========  =========

The PLL check and the project's checks gave the figures in the following
table.

====================================  ===========================================  ===============
Check                                 Result                                       Limit
====================================  ===========================================  ===============
nearest cell to the PLL               10.000 um (``u_act1``), no net over the PLL  10 um
PLL load                              ``clock_root/A`` at 12.54 um, 14.1 ps        15 um, 25 ps
reference slew at the PLL             15.1 ps                                      40 ps
partition utilization                 51.95%                                       52%
SLVT share                            7.34%                                        25%
channels between partitions           4.700 um                                     10 um
spine density                         67.3%                                        70%
partition port budgets                960 ports, worst slack +74.2 ps              0
four-state reset                      12,450 samples, none unknown                 none unknown
scan shift                            2 partition and 12 top chains, each exact    1,500 flops
====================================  ===========================================  ===============

The sign-off figures of both levels are those of the records of runs
bank_signoff_02 and top_signoff_02: setup +65.6 ps and +89.9 ps at SS, hold
+16.0 ps and +17.7 ps at FF, static drop 0.139% and 1.42% (from the bumps),
die areas 25,415 and 124,745 um2, and 30 of 30 mutants caught at both
levels. ``make signoff`` took 16 minutes, the release runs 5 and 9 minutes
and the hand-off 10 seconds on 15 cores.

4. Worst paths
==============

The worst functional paths of release 1.0 were taken from the release runs
of commit 9177173 at both levels (``signoff run --release`` on the layouts
of bank_signoff_02 and top_signoff_02) and from the flat timing sessions of
the release's ``make signoff``. Each came from the report file in the
following table, given relative to the release's build folder.

===============  ========================  ===================================================
Path             Run                       Report
===============  ========================  ===================================================
partition setup  release run, dnm_bank     ``build/signoff/dnm_bank/timing/func/SS/setup.rpt``
partition hold   release run, dnm_bank     ``build/signoff/dnm_bank/timing/func/FF/hold.rpt``
top setup        release run, millau_dnm   ``build/signoff/millau_dnm/timing/func/SS/setup.rpt``
top hold         release run, millau_dnm   ``build/signoff/millau_dnm/timing/func/FF/hold.rpt``
flat setup       release 1.0, flat timing  ``build/millau_dnm/reports/flat_func_ss.rpt``
flat hold        release 1.0, flat timing  ``build/millau_dnm/reports/flat_func_ff.rpt``
===============  ========================  ===================================================

Every path is the one with the smallest slack of its type in its report.
At both levels that slack equals the worst slack in ``sta.tsv`` beside the
report (65.622 and 16.040 ps in the partition, 89.871 and 17.696 ps at the
top), and the flat figures are the session's own WNS lines. In flat timing
the four partition copies give the same slack to 0.01 ps, and the report
expands the path in ``u_bank3``. The paths run between the points in the
following table.

===============  ============================================  ============================================
Path             Startpoint                                    Endpoint
===============  ============================================  ============================================
partition setup  ``u_ram0.u_macro``                            ``u_channel0.parity_q[1]$_DFF_P_``
partition hold   ``u_channel0.output_q[358]$_DFF_P_``          ``u_channel0.entry_q[164]$_DFF_P_``
top setup        ``name_data[21]`` (input port)                ``u_front.u_split.p_byte[21]$_DFF_P_``
top hold         ``u_station0.out_req_key[27]$_DFF_P_``        ``u_bank0`` (pin ``l0_req_key[27]``)
flat setup       ``u_bank3/u_ram0.u_macro``                    ``u_bank3/u_channel0.parity_q[1]$_DFF_P_``
flat hold        ``u_bank3/u_channel1.output_q[503]$_DFF_P_``  ``u_bank3/u_channel1.entry_q[213]$_DFF_P_``
===============  ============================================  ============================================

A stage is a cell that the report lists between the launch line and the
endpoint's pin. The launching register or SRAM and the capturing register
are not counted, and hold buffers are. The time of each path is divided as
follows.

- SRAM access is the clock-to-output line of the launching macro.
- Logic is the sum of the cell lines, with the launching register's
  clock-to-output.
- Wire is the net into the endpoint's pin alone.
- Port budget is the input external delay.
- Clock is the launch clock arrival less the capture clock arrival for
  setup, and the capture arrival less the launch arrival for hold.
- Margin is the uncertainty and the library setup or hold time, less the
  credit for clock reconvergence pessimism.

A positive clock or margin figure costs slack in both checks. For setup the
slack is the period (1,000 ps) less all the other figures of the row, and
for hold it is the data path less clock and margin, both within 0.1 ps of
the reports' rounding. The paths divide as in the following table (ps).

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

Because the reports list output pins only, the delay of every net but the
last is folded into the line of the cell that it drives, and the wire column
holds the last net alone. The reports do not give the other nets apart, and the
logic column includes them. The level reports expand both clock trees,
while flat timing gives each clock arrival as one line of propagated clock
network delay.

The setup path of the partition reads bit 118 of an edge SRAM into seven
XOR and full-adder stages that form a parity bit of the channel. Logic
takes 71% of its data path and the SRAM access 29%. The macro's clock
passes six buffers after the clock port, the last being its own tap buffer,
and reaches the macro 67.1 ps after the capture register's clock. Flat
timing finds the same path in every copy, with 76.44 ps of clock
difference. The SRAM's timing view is typical only, so both setup figures
are estimates.

The top's setup path runs from the name input through its port buffer into
the label split, behind the 400 ps input budget. Five of its twelve stages
are hold buffers (``hold3507``, ``hold3508``, ``hold3217``, ``hold3937``,
``hold4225``), 153.8 ps together. Its logic includes the 1.5 ps of the
port's own line, which is the BUFx4 driving cell that the constraints place
on the input.

The partition's hold path and the flat hold path are both scan links from
a register's QN to the next register's SI, with no cell between. The flat
session's worst link is the partition report's second path (+16.2 ps at
the level). The top's hold
path ends at a pin of ``u_bank0``, whose timing view sets 91.6 ps of hold
there, and the partition's clock pin is reached 56.2 ps before the station
register's clock. Flat timing follows the same link to the partition's
registers, and it is not among the ten worst hold endpoints of the
``core_clk`` group there.

5. Worst path excerpts
======================

The following lines are cut from each path in its report, with ``...``
where lines were left out. Times are in ns in the level reports and in ps in
the flat reports.

The partition's setup path, from the release run of dnm_bank:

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

The partition's hold path, from the release run of dnm_bank:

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

The top's setup path, from the release run of millau_dnm:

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
        4    3.4190    0.0610    0.0713    0.9270 ^ _33586_/Y (AND4x1_ASAP7_75t_R)
   ...
        1    1.4614    0.0261    0.0614    1.0282 v _33702_/Y (AO32x1_ASAP7_75t_R)
        1    0.6883    0.0152    0.0454    1.0736 v hold3217/Y (BUFx4_ASAP7_75t_R)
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

The top's hold path, from the release run of millau_dnm:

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

The flat setup path, from the flat timing of release 1.0 at SS:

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

The flat hold path, from the flat timing of release 1.0 at FF:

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

6. Release notes
================

Release 1.0 is signed off at both levels at the outline derived at RTL
freeze, with both die-area goals met, and the RTL is frozen at the
netlists of runs bank_signoff_01 and top_signoff_01. Flat timing closes in
both modes at SS and FF, the PLL conditions hold after routing, and the
project's checks hold the port budgets in all four placements. The targets
that section 3 does not give, with the limits in force at release 1.0, are
given in the following table.

====================================  ============================================  ========================
Target                                Result                                        Limit
====================================  ============================================  ========================
clock                                 1.0 GHz, met at both levels and flat          1.0 GHz
static drop from the bumps, top       VDD 1.42%, VSS 1.37%, VDDPLL 0.14%            1.5%
static drop, partition                0.139%                                        0.5%
die outline                           230 x 110.5 um and 552 x 225.988 um           area goals
partition port budgets                960 ports, worst +74.2 ps                     350 ps in, 350 ps out
rate (bench ``test=workload``)        3,319 cycles per 1,000 names                  4,000
scan chains                           12, longest 1,460                             1,500 flops
coverage, lines and branches          top 98.6% and 96.6%, partition 100% and 100%  90%
====================================  ============================================  ========================

Two control mutants of the top survive. They change no value that the
design uses (record top_signoff_02). Three concurrent cases of the
interface specification, section 8, have no test that makes the requests
meet. Of the 16 minutes of ``make signoff``, the partition's layout and
views took under a minute, its sign-off about 5 minutes, the top's layout a
minute, its sign-off 9 minutes and the rest under a minute.

7. Open
=======

Nothing is listed in ``signoff/pending``. Power, static drop and paths
through the spine's SRAMs rest on typical-only SRAM views and on the PLL's
written views, so they are estimates, and the top's drop is 0.08 points
under its share. The GDS holds filler cells but no metal fill, and the
kit's SRAMs and the PLL are empty cells in it.
The wire share of the worst paths in section 4 is not known, because the
timing reports give the delay of each path's last net only.
