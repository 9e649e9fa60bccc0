===================================
Top, sign-off at the frozen outline
===================================

1. Run
======

``make signoff SIGNOFF_OPTIONS=--record`` built both levels from a clean
build folder at the outline derived at RTL freeze and signed each off whole,
the top after the partition, then ran flat timing, the PLL check and the
project's checks. It took 18 minutes on 15 cores. The top's verdict and the
steps after it:

.. code-block:: text

   SIGNOFF PASS millau_dnm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every session passed
   [INFO FLW-0067] PLL conditions met
   project checks: 8 passed, 0 failed
   5 passed, 0 failed

2. Changes from top_signoff_01
==============================

The die is 552 x 225.988 um. The PLL stands at the foot of the spine with
the register files two high above it (run top_place_03), the stations are
held beside their partitions' ports and the input budget is 350 ps (run
top_ports_01), and the top is fed at its bumps through a wider M8 and M9
mesh (run top_ir_01). The testbench has new tests for the name queue's
room, the issue lane's order and single errors in every bit of every
partition copy, and the top's mutants are all caught.

3. Result
=========

The main figures of the two whole runs and of the project's checks on their
layouts are compared in the following table.

====================================  ======================  ======================
Figure                                top_signoff_01          top_signoff_02
====================================  ======================  ======================
Die (um), ``die_area_um2``            552 x 253, 139,656      552 x 225.988, 124,745
Setup, func SS (ps)                   +58.6                   +89.9
Hold, func FF (ps)                    +10.9                   +17.7
Flat func, setup SS / hold FF (ps)    +47.4 / +16.6           +65.7 / +17.5
Flat shift, setup SS / hold FF (ps)   +611.0 / +16.6          +679.9 / +17.5
Synthesized and placed cells          20,051, 25,506          19,948, 24,508
Power, TT (mW)                        211.0                   210.7
Drop VDD / VSS / VDDPLL               1.07% / 1.26% / 0.015%  1.42% / 1.37% / 0.14%
Drop fed at                           whole M9 straps         the bumps
Spine density                         54.5%                   67.3%
Partition port budgets, worst         -51.3 ps at 30 ports    +74.2 ps, all 960 pass
PLL load, distance and slew           12.65 um, 14.0 ps       12.54 um, 14.1 ps
Reference slew at the PLL (ps)        14.0                    15.1
Lines and branches covered            98.6%, 96.4%            98.6%, 96.6%
Mutants caught, all and control       27 of 30, 17 of 20      30 of 30, 18 of 20
DRC and router violations             0, 0                    0, 0
====================================  ======================  ======================

The two control mutants that survive change no value that the design uses.
One reloads the action write word in cycles with no write: a shadow register
in a scratch copy compared every action SRAM write of all twelve tests with
and without it and found no difference. The other sets a bit of a row
operation's id that only lookup responses read, and in all twelve tests no
row operation met a lookup in the same partition and cycle. The drc deck ran on the windows that the
sign-off command draws and left only the markers of the rules that stock
blocks also break. Power, drop and every path through the spine's SRAMs
rest on typical-only views, so they are estimates.

4. Top floorplan check in CI
============================

CI now places the top and holds it to its floorplan and scan targets
(``make top-floorplan-check``): outline and notch, the partitions' places
and channel, no cell within 10 um of the PLL and its routing blockage on
every signal layer, the macros' orientations and pin edges, pin sides and
layers, the routing layers, and the 12 scan chains. It passed on this run's
placed top. It failed on the first outline's placed top (6 faults) and on
copies of the placed top with one fault each, as given in the following
table.

======================================  ======================================================================
Spoiled copy                            Fault
======================================  ======================================================================
``u_act0`` flipped                      ``u_act0 is R0, target MY`` and its pins away from the spine's centre
``u_ctx0`` flipped                      ``u_ctx0 faces u_sched.u_ctx2.u_macro within 2.0 um of its east pin edge``
``scan_en`` moved to the west edge      ``1 pins off the spine's north edge``
a cell moved 5 um from the PLL          ``1 instances within 10.0 um of the PLL``
the PLL's M4 blockage removed           ``PLL not blocked for signal wiring on M4``
a partition's scan outputs swapped      ``chain 2 enters u_bank1/scan_in[0] but does not leave from that chain``
a top chain cut                         ``chain 10 breaks after 1215 flops before scan_out[10]``
======================================  ======================================================================

It also found that the top's supply pins included the grid's edge pins on
M8 and M6, which are now removed. No violation was left for an ECO stage:
every class passed at both levels on the routed databases, so none was run.
