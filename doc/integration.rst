.. ----------------------------------------------------------------------------
.. integration.rst
.. Placing and connecting Millau-DNM in the gateway chip
.. ----------------------------------------------------------------------------

============================
Millau-DNM integration notes
============================

Millau-DNM (``millau_dnm``) is the domain-name rule matcher of the gateway, a
hard block in ASAP7 that runs from its own PLL at 1.0 GHz, or at 1.1 GHz from
release 2.0 on (section 10), with clock gating from release 3.0 on. The
gateway has two of them, one for each packet pipeline. The block is a
rectangle of 552 x 225.988 um with a notch at mid-south, in which the flow
action engine stands. Four copies of the bank partition ``dnm_bank`` fill the
corners, and a vertical spine between them holds the shared logic, seven
SRAMs and the clocking team's PLL ``pll_1g``. Names, the register port, the
resets, the reference clock and the test ports connect on the north edge of
the spine, and results leave through the notch floor into the engine. The
function is specified in the Millau-DNM design specification and the ports
and registers in the Millau-DNM interface specification.

Places are in micrometres from the south-west corner of the die. They are
read from the routed layout of run top_signoff_02, and figures of the
partition from run bank_signoff_02, unless another source is named.


----------------------------------------------------------------------------
1 Outline and placement
----------------------------------------------------------------------------

1.1 Outline
===========

The outline is given in the following table. The die area of the layout is
the bounding box, and the notch is kept free by blockages.

==========================  ==================================================  ==========
Item                        Place                                               Area (um2)
==========================  ==================================================  ==========
die bounding box            x 0 to 552, y 0 to 225.988                          124,745
notch                       x 230 to 322, y 0 to 56.497                         5,198
notch floor                 y = 56.497, x 230 to 322
spine                       x 230 to 322, y 56.497 to 225.988
channel between the rows    y 110.5 to 115.2 (4.7 um), beside the spine
==========================  ==================================================  ==========

The notch is one sixth of the die width and a quarter of its height, as
derived in sections 6.1 and 6.5 of the design specification. The core ends on
the last whole placement site, 12 nm short of the east edge of the die, and
the right-hand copies stand against it at x = 321.988. Their inner edge
therefore lies 12 nm inside the notch and spine as drawn above, and the notch
is 91.988 um wide between the two lower copies.

1.2 Placement
=============

The partitions, macros and regions of the layout are given in the following
table. R0 and MY are the DEF orientations N and FN.

================================  ===================  ======  =========================================
Instance                          Master               Orient  Place
================================  ===================  ======  =========================================
``u_bank0``                       ``dnm_bank``         R0      x 0 to 230, y 115.2 to 225.7
``u_bank1``                       ``dnm_bank``         MY      x 321.988 to 551.988, y 115.2 to 225.7
``u_bank2``                       ``dnm_bank``         R0      x 0 to 230, y 0 to 110.5
``u_bank3``                       ``dnm_bank``         MY      x 321.988 to 551.988, y 0 to 110.5
``u_complete.u_act0.u_macro``     fakeram7_2048x39     MY      x 230.67 to 251.0, y 57.936 to 224.536
``u_complete.u_act1.u_macro``     fakeram7_2048x39     R0      x 301.024 to 321.354, y 57.936 to 224.536
``u_sched.u_ctx0.u_macro``        fakeregfile_64x64    R0      x 260.0 to 268.36, y 130.032 to 158.032
``u_sched.u_ctx1.u_macro``        fakeregfile_64x64    R0      x 260.0 to 268.36, y 160.032 to 188.032
``u_sched.u_ctx2.u_macro``        fakeregfile_64x64    MY      x 268.36 to 276.72, y 130.032 to 158.032
``u_sched.u_ctx3.u_macro``        fakeregfile_64x64    MY      x 268.36 to 276.72, y 160.032 to 188.032
``u_sched.u_walk.u_macro``        fakeregfile_64x64    MY      x 283.664 to 292.024, y 130.032 to 158.032
``u_pll``                         ``pll_1g``           R0      x 261.024 to 291.024, y 57.024 to 87.024
PLL keep-out                      placement blockage           x 251.024 to 301.024, y 47.024 to 97.024
``clock_root``                    BUFx12_ASAP7_75t_L   R0      at (275.562, 98.820), sole PLL load
spine logic                       rows                         x 251.0 to 301.024, y 97.024 to 225.988
``u_station0``, ``u_station1``    placement regions            x 251.0 to 263.0 and 289.024 to 301.024,
                                                               y 202.962 to 217.542
``u_station2``, ``u_station3``    placement regions            x 251.0 to 263.0 and 289.024 to 301.024,
                                                               y 97.024 to 111.604
================================  ===================  ======  =========================================

The PLL stands at the foot of the spine, and the lower 9.5 um of its
keep-out lie over the notch. The spine logic fills one region above the
keep-out, between the action SRAMs, at a density of 67.3% (design
specification, section 6.6). Each channel station is held in a 12 um column
beside the action SRAM on the side of its partition.

1.3 Layers and blockages
========================

The partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9
carry the power mesh over the whole die except the notch. The layout blocks
placement in the notch up to the floor, and routing on M1 to M9 and the pad
layer up to y = 56.397, so the notch holds nothing of the block. Routing on
M1 to M7 is blocked over the PLL body, and its LEF abstract obstructs the same
layers, so no signal crosses it.


----------------------------------------------------------------------------
2 Pins
----------------------------------------------------------------------------

2.1 Pin groups
==============

All 366 signal pins are on M5. The 283 pins of the north edge stand at
y = 225.988 between x = 232.092 and 312.924, and the 83 pins of the notch
floor stand at y = 56.497 on either side of the PLL. The west, east and south
edges of the die carry no pins. The groups are given in the following table.
Within a run of one group the pins stand on a 0.192 um pitch (four M5
tracks), and runs of the register and scan groups interleave.

================  =====================================  ===========  =====  ===============================  ================
Group             Ports                                  Edge         Layer  x (um)                           Pitch (um)
================  =====================================  ===========  =====  ===============================  ================
names             ``name_valid``, ``name_first``,        north        M5     276.252 to 312.924               0.192
                  ``name_last``, ``name_bytes[3:0]``,
                  ``name_data[127:0]``,
                  ``name_tag[31:0]``, ``name_ready``
name clock        ``name_clk``                           north        M5     296.028                          single pin
register port     ``reg_req``, ``reg_we``,               north        M5     245.724 to 264.348               0.192
                  ``reg_addr[15:0]``,
                  ``reg_wdata[31:0]``, ``reg_ack``,
                  ``reg_err``, ``reg_rdata[31:0]``
register clock    ``reg_clk``                            north        M5     251.292                          single pin
resets            ``reg_rst_n``, ``rst_n``               north        M5     258.780 and 264.540              single pins
test controls     ``scan_en``, ``test_mode``             north        M5     245.532 and 266.268              single pins
scan chains       ``scan_in[11:0]``,                     north        M5     232.092 to 234.780,              0.192
                  ``scan_out[11:0]``                                         265.500 to 266.076,
                                                                             268.572 to 269.916
reference clock   ``ref_clk``                            north        M5     271.020                          single pin
results           ``res_data[39:0]``, ``res_valid``      notch floor  M5     234.012 to 258.396               0.576 to 0.624
result clock      ``res_clk``                            notch floor  M5     259.020                          single pin
results           ``res_ready``, ``res_data[79:40]``     notch floor  M5     293.628 to 318.012               0.576 to 0.624
================  =====================================  ===========  =====  ===============================  ================

The pins are 0.024 um wide. Those of the north edge reach 0.084 um into the
die, and ``ref_clk``, ``name_clk`` and the notch floor pins 0.384 um. The
place of each bit is in the DEF of the layout.

2.2 Flow action engine
======================

The engine stands in the notch and meets the block on its floor and on the
inner edges of the two lower copies. Only the floor carries signals, as given
in the following table. Directions are those of the block.

===================  =========  =====  ====================  ====================
Port                 Direction  Width  x (um)                Budget outside (ps)
===================  =========  =====  ====================  ====================
``res_data[39:0]``   out        40     234.012 to 257.772    350
``res_valid``        out        1      258.396               350
``res_clk``          out        1      259.020               clock
``res_ready``        in         1      293.628               350
``res_data[79:40]``  out        40     294.204 to 318.012    350
===================  =========  =====  ====================  ====================

The engine clocks its side of the interface from ``res_clk`` at the pin. A
result is transferred at a rising edge where ``res_valid`` and
``res_ready`` are both 1 (interface specification, section 5.3), and its word
is given in section 5.2 of that specification. The floor carries no pin
between x = 259.044 and 293.604, where the PLL stands just above it. The
PLL's keep-out reaches into the notch. The engine places no cell in
x = 251.024 to 301.024, y = 47.024 to 56.497.

The lower copies face the engine along their inner edges from y = 0 to
56.497, ``u_bank2`` at x = 230 and ``u_bank3`` at x = 321.988. Nothing of the
block connects there. The partition ports stand on M4 on the top 30 um of the
inner edge (y = 80.448 to 109.656 in a lower copy) and the partition clock pin
at y = 60.0, all above the notch floor, and they connect only inside the
block.


----------------------------------------------------------------------------
3 Clocks and port budgets
----------------------------------------------------------------------------

3.1 Clocks
==========

The clocks are given in the following table, with the names used by the
constraints.

============  ===================  =====  ================  ====================================================
Clock         Pin                  Mode   Period            Source
============  ===================  =====  ================  ====================================================
``ref_clk``   ``ref_clk``, in      func   10 ns (100 MHz)   chip, loads only the PLL reference pin
``core_clk``  ``u_pll/clk_out``    func   0.909 ns          PLL, eleven times ``ref_clk`` (ten, 1.0 ns, after power-on)
``name_clk``  ``name_clk``, out    func   0.909 ns          ``core_clk`` forwarded to the header parser
``res_clk``   ``res_clk``, out     func   0.909 ns          ``core_clk`` forwarded to the flow action engine
``reg_clk``   ``reg_clk``, in      func   5.0 ns (200 MHz)  host, asynchronous to ``core_clk``
``scan_clk``  ``ref_clk``, in      shift  10 ns (100 MHz)   tester, through the PLL bypass to the core registers
``reg_clk``   ``reg_clk``, in      shift  10 ns (100 MHz)   tester, shifts the register-domain chain
============  ===================  =====  ================  ====================================================

The core clock starts at the PLL output with 50 ps of source latency. Setup
uncertainty is 30 ps on all clocks, which includes 15 ps of PLL jitter, and
hold uncertainty is 10 ps. The latency and the jitter come from the written
PLL views and are estimates. Each forwarded clock joins the core clock tree
through a buffer chosen so that its arrival comes closest to the mean
register arrival, and in shift mode it carries the scan clock.

3.2 Port budgets
================

A budget is the delay allowed outside the block, and the block takes the rest
of the period less the uncertainty. The budgets of the constraints are given
in the following table. Every minimum delay is 0.

=====================  ============  ==========  ===========  ===========================================
Interface              Clock         Input (ps)  Output (ps)  Counted from
=====================  ============  ==========  ===========  ===========================================
names                  ``name_clk``  400         400          the ``name_clk`` pin
results                ``res_clk``   350         350          the ``res_clk`` pin
register port          ``reg_clk``   2,500       2,500        the ``reg_clk`` pin
all ports, shift mode  ``scan_clk``  2,500       2,500        the mean register arrival of its clock
                       or
                       ``reg_clk``
=====================  ============  ==========  ===========  ===========================================

The header parser runs on ``name_clk`` and the engine on ``res_clk``, so the
name and result budgets count from those pins. The host sends ``reg_clk`` with
its data, and the register port budgets count from its pin too. The
constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output. The resets are asynchronous and ``test_mode`` and ``scan_en`` are
static, so none of them has a budget. In functional mode the scan ports are
static too, and the shift budget of 2.5 ns bounds their paths in place of a
setup budget. Flat timing of both levels with extracted parasitics meets in
both modes at SS and FF on the layout of run top_signoff_02.

3.3 Measured clock figures
==========================

The clock figures measured on the routed layout are given in the following
table, with their limits from the requirements.

================================  ===================  =============  ==========================================
Figure                            Measured             Limit          Source
================================  ===================  =============  ==========================================
PLL load from the output pin      12.54 um             10 to 15 um    PLL check, top_signoff_02
nearest cell to the PLL           10.000 um            10 um or more  PLL check, top_signoff_02
signal nets over the PLL          0                    0              PLL check, top_signoff_02
slew at the PLL load              14.1 ps              25 ps          PLL check, top_signoff_02
reference slew at the PLL         15.1 ps              40 ps          PLL check, top_signoff_02
reference arrival at the PLL      76.5 to 86.2 ps, SS  none           final timing report, top_signoff_02
partition clock pin arrivals      157.0 to 158.7 ps    none           clock stage, SS with estimated wires,
                                                                      top_signoff_02
================================  ===================  =============  ==========================================

The partition clock arrivals include the 50 ps of source latency. They and
the slew at the PLL load rest on the written PLL views and are estimates.
The reference runs about 139 um from its pin down the spine to the PLL.


----------------------------------------------------------------------------
4 PLL
----------------------------------------------------------------------------

The PLL is the clocking team's block, held as a black box. Its LEF, its
Liberty views at SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V) and its
simulation model are written from the figures of the requirements, and all
of them are estimates until the clocking team's views replace them. The
figures and the view that carries each are given in the following table.

=================  ===========================================================  =========================================
Item               Figure                                                       Carried by
=================  ===========================================================  =========================================
size               30 x 30 um, signal pins on its north edge on M5              LEF (``SIZE``), Liberty (``area``)
keep-out           no cells within 10 um                                        hand-off LEF (50 x 50 um footprint), the
                                                                                top's floorplan (blockage, no rows)
no routing over    no signal wire over the body                                 LEF (obstructions on M1 to M7)
supply             ``VDDPLL`` at 0.7 V, 4 mA (2.8 mW), ground on the core       LEF (``VDDPLL`` pins on M8), Liberty
                   ``VSS``                                                      (``voltage_map``, ``pg_pin``), the
                                                                                sign-off configuration (2.8 mW)
reference          ``ref_clk``, 100 MHz, transition under 40 ps                 Liberty (``max_transition`` 40 ps)
output             ``clk_out``, one load within 15 um, transition under 25 ps   Liberty (``max_transition`` 25 ps,
                                                                                ``max_capacitance`` 18 fF), PLL check
source latency     50 ps                                                        the top's constraints
jitter             15 ps                                                        the top's constraints (within the 30 ps
                                                                                setup uncertainty)
divider            ``div`` from ``PLL_CTRL[13:8]``, 10 for 1.0 GHz              simulation model
lock               32 ``ref_clk`` cycles after its reset is released            simulation model
bypass             ``ref_clk`` to ``clk_out``, 62 to 83 ps at SS                Liberty (bypass arc)
=================  ===========================================================  =========================================

``VDDPLL`` has its own bump, a 16 um pad on M9 centred over the PLL at
(276.024, 72.024). The bump feeds two ``VDDPLL`` straps on M9, which reach
the supply bars of the PLL on M8. The core mesh stops at the PLL body, and
two ``VSS`` straps on each side join the ground bars of the PLL to it. The
chip must bring a separate 0.7 V supply to this bump.

The flow's own PLL abstract holds only the body and its obstructions, and
the top's floorplan holds the keep-out, as the placement blockage of
section 1.2 with the rows removed across it. The hand-off's PLL abstract
(section 9) carries the keep-out as a 50 x 50 um footprint with the body at
its centre, so that a chip that places the PLL elsewhere keeps it. The
divider may change only while the PLL is held in reset, which ``PLL_CTRL``
enforces (interface specification, section 7.6).


----------------------------------------------------------------------------
5 Resets and power-on
----------------------------------------------------------------------------

5.1 Resets
==========

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous at the pins. Each passes a two-flop
synchronizer that synchronizes assertion and release, so a domain enters and
leaves reset at the second rising edge of its clock after the pin changes.
Each pin must be held low for at least two cycles of its domain's clock. No
port accepts a transfer while the logic behind it is in reset. The core domain
is also held in reset while the PLL has no lock and while software stops the
PLL through ``PLL_CTRL``. The effect of each reset is given in the following
table and specified in full in section 7.3 of the interface specification.

=====================  ========================================================  ==========================================
Reset                  Seen at the ports                                         Inside the block
=====================  ========================================================  ==========================================
``rst_n`` alone        ``name_ready`` and ``res_valid`` are 0. Names and         The PLL and ``PLL_CTRL`` are unchanged.
                       results in flight are dropped without a result, and       The edge and action memories are kept,
                       after the release the name port discards beats until      ``HASH_SEED`` returns to 0 and a running
                       ``name_first``. Core-page accesses end with ``reg_err``   clear sweep stops.
                       until ``PLL_STATUS[1]`` reads 0.
``reg_rst_n`` alone    ``reg_ack`` is 0, and the access in progress is           ``PLL_CTRL`` and the PLL keep their
                       abandoned without an acknowledge. Names and results       state.
                       carry on.
both together          ``name_ready``, ``res_valid`` and ``reg_ack`` are 0       Power-on. The PLL is held in reset and
                       within one period of their clock after the second pin     ``PLL_CTRL`` takes its reset value.
                       falls.
=====================  ========================================================  ==========================================

5.2 Power-on sequence
=====================

The chip powers the block on as follows (interface specification,
section 7.4):

#. ``rst_n`` and ``reg_rst_n`` are held low together for at least 4
   ``reg_clk`` cycles, with ``ref_clk`` and ``reg_clk`` running.
#. The PLL stays in reset with the divider at 10, for the time given in
   section 7.4, step 2, of the interface specification.
#. The PLL locks 32 ``ref_clk`` cycles later, and the core leaves reset two
   ``core_clk`` edges after lock.
#. A clear sweep of the edge memory runs for 256 cycles, and ``name_ready``
   stays 0 until it ends.
#. Software writes ``HASH_SEED`` if it uses a seed other than 0 and loads the
   actions and edges through the register port.

The lock time is a figure of the written PLL model. A release 2.0 layout
then runs at 1.0 GHz until software raises the clock (section 10.2).


----------------------------------------------------------------------------
6 Power
----------------------------------------------------------------------------

6.1 Supplies and bumps
======================

The supplies are given in the following table.

==========  =======  ==================================  ==================
Net         Voltage  Load                                Bumps with feed
                                                         points
==========  =======  ==================================  ==================
``VDD``     0.7 V    core logic, SRAMs, four partitions  41
``VSS``     0 V      as ``VDD``, and the PLL             38
``VDDPLL``  0.7 V    PLL only, 4 mA                      1
==========  =======  ==================================  ==================

The bumps are 16 um pads on M9, 50 um apart in each rail. The two rails are
offset from each other by 25 um in x and in y. Their centres are given in
the following table.

==========  ==========================================================  ===============================
Net         Centres (um)                                                Positions
==========  ==========================================================  ===============================
``VDD``     x = 22.5 + 50i (i = 0 to 10), y = 25 + 50j (j = 0 to 3)     4 rows of 11, 3 without mesh
                                                                        under them
``VSS``     x = 47.5 + 50i (i = 0 to 9), y = 50 + 50j (j = 0 to 3)      4 rows of 10, 2 without mesh
                                                                        under them
``VDDPLL``  (276.024, 72.024)                                           one, over the PLL
==========  ==========================================================  ===============================

The VDD positions (272.5, 25) and (322.5, 25) and the VSS positions
(247.5, 50) and (297.5, 50) lie over the notch, which has no mesh. The VDD
position (272.5, 75) lies over the PLL, where the ``VDDPLL`` bump stands
instead. The block's supply pins are the pieces of its M9 straps under the
bumps (139 for ``VDD``, 131 for ``VSS`` and 2 for ``VDDPLL`` in run
top_signoff_02), so a bump must be placed over each position that has
pins. The M8 and M9 mesh has 2 um straps at a pair pitch of 6 um.

6.2 Static drop
===============

The drops of the partition and the top add, so the 2% static limit of the
requirements is shared between them. The shares of release 2.0 (design
specification, section 12.4) and the drops measured by the sign-off runs of
release 3.0 with the workload at 0.909 ns are given in the following table.

==========  =====  ========  ==================  ==================  ===========
Level       Share  Limit     VDD                 VSS                 Run
==========  =====  ========  ==================  ==================  ===========
partition   0.3%   2.1 mV    0.204% (1.43 mV)    0.207% (1.45 mV)    release 3.0
top         1.7%   11.9 mV   1.093% (7.65 mV)    1.046% (7.32 mV)    release 3.0
``VDDPLL``  1.7%   11.9 mV   0.138% (0.963 mV)                       release 3.0
==========  =====  ========  ==================  ==================  ===========

Release 2.1, with no clock gate at the memories, measured 0.182% and 1.600%
on ``VDD``. In release 3.0 the partition's worst point is the leaf buffer
of its SRAM clock gates, and the top's the walk-state register file
``u_sched.u_walk``.

Release 2.0's runs, whose top workload ran at 1.0 ns, measured 0.163% and
1.557% on ``VDD``.

Release 1.1 had 0.5% and 1.5% shares and measured 0.139% in the partition
and 1.42% at the top (runs bank_signoff_02 and top_signoff_02).

The partition drop is measured from its M6 supply pins, and its worst point
is the SRAM ``u_ram0``. The top drop is measured from the bumps, which are
its supply pins, to the partition supply pins. In release 1.1 its worst VDD
point was a supply pin of ``u_bank1`` at (534.48, 199.9) and its worst VSS
point one of ``u_bank2`` at (29.261, 70.848), both at the die's outer edges,
where a bump has neighbours on fewer sides. Release 2.1's runs report the
same two points at the top, and the partition's worst ``VDD`` point at the
clock tap of ``u_ram6``. The top keeps 0.10 points of margin to its share.

The analysis counts each SRAM, register file and the PLL with the power of
its Liberty view on the workload plus the load that section 8 of the design
specification states for it, and each partition at the top with the power of
the partition's own run. The powers counted in the release 1.0 sign-off runs,
on the layouts of bank_signoff_02 and top_signoff_02, are given in the
following table at TT.

===================  =========  =====  =========  ============
Macro                Level      Count  Each (mW)  Counted (mW)
===================  =========  =====  =========  ============
256x128 SRAM         partition  8      4.80       38.43
2048x39 SRAM         top        2      4.30       8.61
64x64 register file  top        5      6.48       32.40
PLL (``VDDPLL``)     top        1      2.80       2.80
``dnm_bank``         top        4      39.31      157.22
===================  =========  =====  =========  ============

The Liberty part is 2.80 mW of each SRAM's figure and 5.48 mW of each
register file's, so every drop above is pessimistic by the current of that
power against the stated loads alone. At TT in the workload run the
partition draws 39.31 mW and the block 210.7 mW with its four partitions.
The drops and the power are estimates.


----------------------------------------------------------------------------
7 Test
----------------------------------------------------------------------------

7.1 Modes
=========

The modes are given in the following table.

==========  =============  ===========  =====================================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  =====================================================
mission     0              0            ``core_clk`` from the PLL, ``reg_clk`` from the host
scan shift  1              1            ``ref_clk`` at 100 MHz through the PLL bypass to
                                        the core registers, ``reg_clk`` at 100 MHz to
                                        chain 11
capture     1              0            ``ref_clk`` through the PLL bypass, clock gates as
                                        in mission mode
==========  =============  ===========  =====================================================

With ``test_mode`` at 1 the PLL is held in reset and bypassed, and the reset
synchronizers and the lock condition are bypassed. ``scan_en`` opens the
clock gates. The behaviour in capture, and when ``test_mode`` may change, is
specified in section 7.5 of the interface specification. Only the mission
and shift modes are constrained, so capture is not timed.

7.2 Chains
==========

Full scan uses twelve chains of at most 1,500 flops, and no chain crosses
between the clock domains. The chains are given in the following table, with
the lengths found by the project's scan shift check on the routed netlists of
runs bank_signoff_02 and top_signoff_02. The check shifted a pattern through
every chain.

================  =============================  ========  ============  =====================
Scan ports        Chains                         Domain    Shift clock   Flops
================  =============================  ========  ============  =====================
0 to 7            chains 0 and 1 of ``u_bankp``  core      ``ref_clk``   1,287 each
                  on ports 2p and 2p+1
8, 9, 10          top                            core      ``ref_clk``   1,460, 1,460, 1,458
11                top                            register  ``reg_clk``   114
================  =============================  ========  ============  =====================

The reset synchronizers are the only registers left out of scan. One load of
the longest chain takes 1,460 cycles, 14.6 us at 100 MHz.


----------------------------------------------------------------------------
8 Estimates and coverage
----------------------------------------------------------------------------

The figures that rest on the typical-only SRAM views or on the written PLL
views are estimates, and the PLL keep-out rests on the top's floorplan alone,
as given in the following table.

==================  ================================================================================
Figures             Reason
==================  ================================================================================
SRAM path timing    The SRAM views (fakeram) are typical only, and the constraints derate their
                    delays by 10%. Slack on a path through an SRAM is an estimate.
drops and power     The SRAM powers are those of their typical views plus the stated loads
                    (section 6.2), and the PLL current is a written figure.
PLL figures         Latency, jitter, bypass delay, lock time, pin loads and limits come from the
                    PLL's views, written from the figures of the requirements for a black box.
PLL keep-out        The keep-out is not in the PLL LEF abstract and is held by the top's
                    floorplan only (section 4).
==================  ================================================================================

The places, the pins, the PLL conditions at its pins, the clock arrivals, the
static drops from the supply pins, the scan chains and flat timing were
measured on the routed layouts of runs top_signoff_02 and bank_signoff_02.
The drop from the bumps, capture timing and the PLL itself were not
measured.


----------------------------------------------------------------------------
9 Hand-off views
----------------------------------------------------------------------------

``make handoff`` builds both levels if needed and gathers the views below in
``build/handoff``, with a manifest that gives each file's level, view,
corner or mode, size, hash and the commit and database it comes from. It
fails when a view is missing or empty, or when the partition's LEF, Liberty
and netlist disagree on a port's name, width or direction. The views are
given in the following table.

===============  ================  ==========================================================
View             Levels            Notes
===============  ================  ==========================================================
GDS              partition, top    the top merged with the partition's GDS, filler cells in
                                   every row; no metal fill, and the kit's SRAMs and the PLL
                                   are empty cells
LEF abstract     partition, PLL    the partition's pins and obstructions; the PLL with its
                                   keep-out (section 4)
Liberty          partition, PLL    SS, TT and FF; the partition's written one corner a
                                   session, with no driving cell on its ports
Verilog netlist  partition, top    final, with scan
SPEF             partition, top    one extraction, which serves every corner because the
                                   kit's rules hold one RC model
SDC              partition, top    each mode, with the port budgets tied to a register's
                                   clock pin
port budgets     partition         an SDC fragment for each mode and a table with the worst
                                   outside delay of each copy
===============  ================  ==========================================================

The top has no LEF abstract, so its outline, notch and pins are those of
sections 1 and 2.


----------------------------------------------------------------------------
10 Speed grade
----------------------------------------------------------------------------

10.1 Releases
=============

Release 2.0 is the block of release 1.1 laid out and timed again for 1.1 GHz.
It keeps the outline, pins, pin shapes and function of release 1.1, so either
release fits the chip's floorplan. The two releases are given in the following
table.

=======  ====================  ==================  ==============
Release  ``core_clk`` timed    Divider             ``ID`` reads
         at
=======  ====================  ==================  ==============
1.1      1.0 ns (1.0 GHz)      10                  0x444E4D02
2.0      0.909 ns (1.1 GHz)    10 from power-on,   0x444E4D02
                               11 once raised
3.0      0.909 ns (1.1 GHz)    as 2.0              0x444E4D02
3.1      0.909 ns (1.1 GHz)    as 2.0              0x444E4D03
4.0      0.909 ns (1.1 GHz)    as 2.0              0x444E4D03
4.1      0.909 ns (1.1 GHz)    as 2.0              0x444E4D04
=======  ====================  ==================  ==============

Release 3.0 is release 2.0's block with clock gates on every memory clock
pin and on the top's holding register groups (design specification,
section 13). It keeps the function, the pins, the pin shapes and the
outline, and it draws 135.4 mW on the workload at 1.1 GHz against release
2.1's 237.9 mW (estimates, on the kit's memory views). Its ``ID`` reads
0x444E4D02 like the releases before it, so the layout release cannot be
read from the block. It is known from the hand-off manifest, which names
layout release 3.0 and its commit for every view.

Release 3.1 is release 3.0's layout through the ECO stage, with the
register port's realignment after a core reset mended (design review
DR-23). Its pins, pin shapes, outline, placement and clock tree are release
3.0's, and its ``ID`` reads 0x444E4D03, so software can tell it from the
releases before it.

Release 4.0 is release 3.1's function laid out again from RTL (design
specification, section 15). Its ports, pins, pin shapes, pin order and
outline are release 3.1's, held by sign-off's frozen check, so it fits the
chip's floorplan where release 3.1 does. Its ``ID`` reads 0x444E4D03, as
release 3.1's does, since no function changes; the hand-off manifest names
layout release 4.0. The partition's reset budget inside the block is 400 ps
after the partition's mean register arrival, which the block's own top
meets; nothing changes at the block's ports.

Release 4.1 acknowledges a ``PLL_CTRL`` write with reset = 1 in scan
capture without waiting for a core reset (interface specification, section
7.6), where release 4.0 never acknowledged it (design review DR-24). Its
``ID`` reads 0x444E4D04. The top is laid out again from RTL by release
4.0's flow, and its ports, pins, pin shapes, pin order and outline are
release 4.0's, held by sign-off's frozen check. The partition is release
4.0's, rebuilt from the same inputs.

The speed grade cannot be read from the block. The revision in ``ID`` counts
functional releases, and release 2.0 changes no function that software can
see (its register port only orders the PLL pins at a power-on, design review
section 8), so both releases read 0x444E4D02. The chip that integrates the
block must therefore know which layout release it holds. The hand-off
manifest names the layout release, the commit and the database of every
view (section 9), and the release record gives the commit of each release.

A release 1.1 layout must not be run at divider 11. At 0.909 ns, 91 ps
shorter than the period it was signed off at, the partition's worst setup
slack at SS of +65.6 ps comes to about -25 ps.

10.2 Raising the clock
======================

After every power-on, with ``rst_n`` and ``reg_rst_n`` low together,
``PLL_CTRL`` reads 0x00000A00 and the block runs at 1.0 GHz. Software then
raises it with the divider sequence of section 7.7 of the interface
specification. It writes 0x00000A01, 0x00000B01 and 0x00000B00 to
``PLL_CTRL``, each acknowledged before the next, and then reads
``PLL_STATUS`` until it reads 0x00000001. The sequence is a core reset, so software runs it
before it writes ``HASH_SEED`` and sends names. A reset of either domain
alone keeps the divider and the PLL as they are, and only a power-on returns
the block to 1.0 GHz.

10.3 Timing at divider 10
=========================

A release 2.0 layout meets timing at 1.0 ns as well as at 0.909 ns, so a
part may be left at the power-on divider. Both levels' routed netlists and
parasitics were timed flat in the functional mode with the core clock at
1.0 ns (``make flat-timing-1ghz``, run flat_1ghz_01). The worst slacks are
given in the following table, beside those at 0.909 ns.

=======  ==========  ==========  ==========  ==========
Corner   Setup,      Hold,       Setup,      Hold,
         1.0 ns      1.0 ns      0.909 ns    0.909 ns
=======  ==========  ==========  ==========  ==========
SS       +138.69 ps  +47.29 ps   +47.69 ps   +47.29 ps
FF       +334.47 ps  +17.44 ps   +243.47 ps  +17.44 ps
=======  ==========  ==========  ==========  ==========

Every setup slack against the core clock and every bound taken from its
period gains 91 ps, while hold and the register port's own paths do not
change. The sign-off command judged release 2.0 at 0.909 ns only.

10.4 PLL at divider 11
======================

The PLL's source latency of 50 ps, its jitter of 15 ps and its 4 mA from the
0.7 V ``VDDPLL`` supply are the clocking team's figures for the 1.0 GHz
block (section 4). Release 2.0 assumes that they hold at divider 11, and the
clocking team is to confirm them. The jitter is part of the 30 ps setup
uncertainty, and the current is counted as 2.8 mW in the drop analysis, so
every timing and drop figure of release 2.0 rests on that assumption. The
lock time at divider 11 is a figure of the written PLL model, as at
divider 10.
