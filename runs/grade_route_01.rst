==========================================
Routed runs at 0.909 ns (speed grade)
==========================================

1. Runs
=======

Both levels were routed at 0.909 ns with the clock taps and budgets of run
grade_place_01 and judged by the sign-off command run whole, the project's
checks and flat timing. Run a had the partition's budgets at 300 ps both
ways and the top's north-edge pins from the pin placer. Run b has the input
budget at 340 ps and the north-edge pins from the pin map of release 1.1.

2. Partition input budget
=========================

In run a the project's port budget check found three inputs over their
300 ps budget, because the top's routes to the partition now pass three
cells where release 1.1's passed two:

.. code-block:: text

   Placement  Direction   Ports  Budget Worst port                  um  Cells   Delay   Slack
   u_bank1    input         134     300 l0_req_key[9]             33.9      3   297.8     2.2
   u_bank2    input         134     300 l1_req_id[2]              41.1      3   302.5    -2.5
   u_bank3    input         134     300 l0_req_op[0]              62.4      3   316.4   -16.4

The input budget went to 340 ps (commit 5969c03), which leaves the
partition 569 ps for its request paths. The partition's sign-off figures
and the check's worst port are given in the following table (ps).

==============================  =========  =========
Figure                          Run a      Run b
==============================  =========  =========
input budget                    300        340
partition setup, SS             +56.8      +41.0
partition hold, FF              +16.2      +15.2
worst input over its budget     -16.4      +18.0
==============================  =========  =========

3. Top pins
===========

In run a sign-off's frozen check found 158 of the north edge's pins moved
and 82 in another order against release 1.1, because the pin placer sets
the name, register and test pins from the netlist, which changed:

.. code-block:: text

   fail pins: 158 changes: name_bytes[0] (was M5 283.728 225.904 283.752 225.988,
     is M5 279.888 225.904 279.912 225.988), ...
   fail pin_order: 82 changes: name_bytes[0] (was top edge after name_bytes[1],
     is top edge after name_data[115]), ...

The chip's floorplan holds these pins, so the top now places the 281
north-edge pins from a pin map made from release 1.1's final layout
(``flow/millau_dnm/north_pins.csv``, commit 2d2b7bc). A first map gave the
pins the depth of the scripted pins (0.384 um) in place of the placer's
0.084 um, and the frozen check then failed on all 281 shapes with the order
kept. The map now holds each pin's size (commit 79215a9).

4. Other failures of run a
==========================

The top's ``rtl`` check failed on 91 registers of ``u_regs``, because the
register port's RTL changed after the top was synthesized (design review,
section 8), and ``levels`` failed while the partition's own sign-off
failed. ``record`` failed at both levels on the figures that the new
period moves (period, bounds, power), which the runs of ``make signoff``
record again.

5. Run b
========

Run b signs off at both levels with the sign-off command run whole (SIGNOFF
PASS, 29 checks at the partition and 30 at the top), with the frozen check
passing at both, and the project's checks pass (8 of 8). The figures are
given in the following table.

=================================  ==================  ==================
Figure                             Partition           Top
=================================  ==================  ==================
setup, func SS                     +41.0 ps            +52.2 ps
hold, FF                           +15.2 ps            +14.6 ps
static drop                        0.163%              1.557%
power                              43.14 mW            226.78 mW
=================================  ==================  ==================

Flat timing gave +47.69 ps of setup and +17.44 ps of hold in ``func``, and
+692.04 ps and +17.44 ps in ``shift``. The worst name path of the top keeps
+52.2 ps with three hold buffers at its capture flop and none at the port,
where release 1.1 had five on its worst path.
