=====================================
Top route 03: walk engine RTL to GDS
=====================================

1. Run
======

The committed walk engine (scheduler and completion unit) replaced the
earlier working copy, and the top was rebuilt from synthesis to GDS with
the flow of top route 02. Synthesis gave 21,224 cells and 4,992 registers,
so the core domain still holds 4,873 scan flops, and the scan chain limit
was again raised in a copy of the settings outside the repository.

2. Cause
========

With 40 ps of extra output hold in the repair, flat timing passed every
session, but scan shift at FF kept only 2.1 ps at ``res_data[7]``. Timed
with the partition's views the same output had 62.7 ps, so flat timing
moved the reference of the shift budgets 60.6 ps later there, more than
the 54 ps seen in the functional mode.

3. Fix
======

The extra output hold of the repair went from 40 to 50 ps, so that the
repair aims 70 ps past the output budgets in both modes.

4. Results
==========

The flat timing sessions with the two margins are compared in the
following table, in ps, each entry setup / hold.

================  ==================  ==================
Session           40 ps extra         50 ps extra
================  ==================  ==================
func, SS          +56.21 / +46.75     +53.26 / +46.75
func, FF          +339.19 / +13.39    +338.40 / +17.04
shift, SS         +645.01 / +44.48    +642.30 / +46.75
shift, FF         +833.95 / +2.06     +833.00 / +17.04
================  ==================  ==================

The layout with 50 ps is the one handed on. Its figures are given in the
following table, timed by the flow with the partition's views.

===============================  ==========
Figure                           Value
===============================  ==========
Cells                            26,785
Setup WNS at SS (ps)             +53.26
Hold WNS at FF (ps)              +17.04
Hold buffers                     2,804
Overflowing gcell edges          2
Router violations                0
Area, partitions included (um2)  126,921
===============================  ==========

The two gcell edges had free tracks. The sign-off command passed placement,
routing, clocks, electrical, macros, grid and slack on this layout, with
setup at +65.2 ps (func, SS), hold at +17.3 ps (FF, both modes), a register
clock skew of 13.0 ps, port registers within 5.8 ps of the mean and a clock
slew of 27.7 ps at TT. The PLL check passed with the nearest cell
(``u_act1``) at 10.000 um, no signal wire over the PLL, its load 12.65 um
from the output at 13.9 ps and a reference slew of 13.7 ps.

5. Not checked
==============

The working copy of the walk engine has changed again since it was
committed, and this run does not include those changes. The sign-off
groups that top route 02 left out were not run here either, nor was the
equivalence check of the routed netlist.
