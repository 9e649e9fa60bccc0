=======================================
Partition sign-off 01: recorded runs
=======================================

1. Runs
=======

The partition was rebuilt to GDS and views from a clean build folder, and
the sign-off command ran on it whole with ``--record``, which wrote the
partition's rows of ``runs/signoff.csv``. Earlier whole runs of the same
layout had failed mutants (16 of 30 caught) and the gate-level simulation
from all ones (a result at 194 ns while both reset pins were low). Both were
mended before this run, by error injection in the testbench and by gating
the handshake outputs with the power-on condition.

The run was repeated after the top's RTL change of top_signoff_01, because
the partition is tested by the top's bench, and the top's levels check takes
only a partition run made with the same sources. The layout did not change,
and both runs gave the figures below.

2. Results
==========

Both runs ended with ``SIGNOFF PASS dnm_bank: 27 passed``. The main figures
are given in the following table.

==============================  ==================
Figure                          Value
==============================  ==================
setup slack, func SS            +56.2 ps
hold slack, func FF             +16.3 ps
register clock skew             23.6 ps
clock slew                      36.7 ps
utilization                     46.2%
placed cells                    10,808
synthesized cells, registers    8,688, 2,574
power at TT, workload           39.35 mW
static drop, VDD and VSS        0.167% and 0.176%
lines and branches covered      100% and 100%
mutants caught                  30 of 30
router and deck violations      0 and 0
==============================  ==================

Some lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS dnm_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

3. Not checked
==============

The SRAM model is a black box taken as its LEF pins in lvs, and its timing
view is typical only, so paths through it are estimates. The rtl check rests
96 of 8,949 compare points on random simulation, as its note says. The
partition's own port budgets are measured at the top (top_signoff_01).
