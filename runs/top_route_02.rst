===================================================
Top route 02: flat timing, scan shift, port buffers
===================================================

1. Run
======

The routed top of top route 01 (run d) was timed flat with ``make
flat-timing``. Each session reads the top's netlist and parasitics, the
partition's netlist and parasitics once for each of the four copies, and
the top's constraints of one mode, at one corner. The PLL conditions were
checked with ``make pll-check``, and the sign-off command was run on the
groups placement, routing, clocks, electrical, macros, grid and slack.

2. Causes
=========

Flat timing failed in three of its four sessions:

.. code-block:: text

   FLAT func ff: setup 326.97 ps, hold -14.96 ps
   FLAT shift ss: setup -444.71 ps, hold -111.63 ps
   FLAT shift ff: setup -246.26 ps, hold -81.87 ps

The flow had repaired the functional mode only, and three faults showed in
scan shift.

- The raw reset reaches the gates of ``name_ready``, ``res_valid`` and
  ``reg_ack`` through the bypassed synchronizers. The shift constraints
  bounded every path from the resets by 2.5 ns and then took the 2.5 ns
  output budget off that bound, which left 0 ps for the path.
- The PLL's ``lock`` pin was timed as a launch point of the scan clock
  into the core reset synchronizer, 112 ps short of hold. The PLL is held
  in reset in this mode, so ``lock`` is constant.
- Flat timing counts the partitions' registers, which are clocked later
  than the top's, into the mean clock arrival that the port budgets count
  from. At FF the reference for ``scan_out[9]`` moved from
  208.5 ps to 262.3 ps, so the core outputs read hold 54 ps worse than with
  the partition's views (``scan_out[9]`` in func, ``res_data`` in shift).

The sign-off command then failed one item of the electrical group on the
repaired layout:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        reg_ack, res_valid, scan_out[0], scan_out[1]

3. Fixes
========

- The shift constraints bound a reset-to-output path by the period less
  the input budget (7.5 ns), from which the output budget is then taken,
  as for any other port-to-port path in shift. ``u_pll/lock`` is held at 0
  by case analysis in that mode.
- Hold repair on global routes now sees both modes at both corners at once.
  The top's ``repair.tcl`` keeps the flow's constraints as mode func on the
  stage's corners, adds mode shift with a scene at each corner, and repairs
  hold once over all four.
- In both modes the core outputs are repaired to 40 ps more hold than the
  margin, which covers the 54 ps that flat timing reads on top.
- The clock tree stage buffers the outputs of a block whose settings ask
  for it, which the top does. The forwarded clocks shed such buffers, as
  before they shed the ones from synthesis.

4. Results
==========

The flat timing sessions before and after the fixes are compared in the
following table, in ps. Run a has the constraint and repair fixes and run b
adds the output buffers.

================  ==================  ==================  ==================
Session           Route 01 d          Route 02 a          Route 02 b
================  ==================  ==================  ==================
func, SS          +49.99 / +10.90     +50.47 / +46.75     +73.66 / +46.75
func, FF          +326.97 / -14.96    +327.20 / +17.55    +336.42 / +9.76
shift, SS         -444.71 / -111.63   +684.57 / +46.75    +702.30 / +46.75
shift, FF         -246.26 / -81.87    +851.83 / +13.81    +858.10 / +9.76
================  ==================  ==================  ==================

Each entry is setup / hold. Every net with a load was annotated, and 2,832
unused outputs (adder carries, unused register file data bits and a spare
tie cell in each partition) drive nets with no other pin, which have no
wire to extract. The sign-off figures of runs a and b are given in the
following table.

===============================  ==========  ==========
Figure                           Route 02 a  Route 02 b
===============================  ==========  ==========
Groups passed (of 7)             6           7
Setup WNS, func at SS (ps)       +63.2       +86.4
Hold WNS, func at FF (ps)        +17.0       +17.8
Hold WNS, shift at FF (ps)       +17.0       +17.8
Register clock skew (ps)         20.0        17.6
Port register skew (ps)          9.3         10.8
Clock slew at TT (ps)            27.2        27.4
Cells                            27,000      27,139
Wire length (um)                 291,779     292,361
Router violations                0           0
===============================  ==========  ==========

Run b has 3,016 hold buffers, 944 from the clock tree stage and 2,072 from
global routing, of which 207 come from the repair over both modes. The
plan counts 1,800 hold and repair buffers at the top.

The PLL check passed on run b. The nearest cell is the action SRAM
``u_act1`` at 10.000 um, no signal wire lies over the PLL and its 11 pins
are entered through the strip along its north edge, its one load
(``clock_root/A``) is 12.65 um from the output at a slew of 14.0 ps, and
the reference slew is 14.0 ps.

Both checks were seen to fail on bad inputs. Flat timing failed every
session with a partition SPEF cut short, with a missing top SPEF and with
one net taken out of the partition SPEF (four nets without parasitics, one
for each copy). The PLL check failed on a copy of the database with the
reference buffer moved 4 um west of the PLL::

  PLL conditions not met: clock_ref stands 3.136 um from the PLL (at least 10.0)

5. Not checked
==============

The sign-off groups sdc, constrained and exceptions did not run on the
changed shift constraints, nor did antenna, power, IR drop, DRC, LVS or
any of the function groups. The scan chain limit was still raised in a
copy of the settings, since the core domain holds 4,873 scan flops. Paths
through the spine SRAMs and the partitions' SRAMs rest on typical views,
so their figures are estimates.
