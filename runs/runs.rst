==========
Runs
==========

The layout runs are listed in the following table. Each run that decided
something has a record of its own in this folder. Timing is at SS with
estimated wires until the design is routed, and area is that of cells, taps
and macros.

================  =========  ========  ========  ========  ========  =====  ==========
Run               Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
================  =========  ========  ========  ========  ========  =====  ==========
bank_place_01 a   placement  -115.31   -873.39   -8.92     0.0995    none   13,017
bank_place_01 b   placement  +74.29    0         -8.93     0.0997    none   13,069
bank_place_02     placement  +72.59    0         -8.92     0.0995    none   13,062
bank_cts_01       clock      +24.59    0         +15.05    n/a       none   13,129
bank_route_01 a   routed     +61.35    0         +2.26     1         0      13,167
bank_route_01 b   routed     +66.37    0         +11.19    1         0      13,171
bank_route_02     routed     +56.17    0         +16.31    1         0      13,178
top_place_02 a    stitch     n/a       n/a       n/a       0.0985    none   n/a
top_place_02 b    placement  -15.04    -15.04    -59.02    0.0992    none   126,738
top_clock_01      clock      -15.02    -20.37    -110.58   n/a       none   126,778
top_route_01 a    stopped    +47.05    0         +20.00    5         n/a    126,913
top_route_01 b    routed     +44.97    0         +20.00    8         44     126,918
top_route_01 c    routed     +49.00    0         +20.00    0         2      126,915
top_route_01 d    routed     +49.99    0         +18.19    0         0      126,927
top_route_02 a    routed     +50.47    0         +17.80    0         0      126,945
top_route_02 b    routed     +73.66    0         +18.14    0         0      126,958
top_route_03      routed     +53.26    0         +17.04    2         0      126,921
bank_signoff_01   sign-off   +56.17    0         +16.31    n/a       0      13,178
top_signoff_01 b  sign-off   +120.27   0         +13.47    n/a       0      126,725
top_signoff_01 d  sign-off   +58.56    0         +10.86    n/a       0      126,699
bank_place_03 a   stopped    n/a       n/a       n/a       10,090    n/a    n/a
bank_place_03 b   stopped    n/a       n/a       n/a       18,754    n/a    n/a
top_place_03      stopped    n/a       n/a       n/a       n/a       none   n/a
top_ports_01      placement  n/a       n/a       n/a       n/a       none   n/a
top_ir_01         routed     n/a       n/a       n/a       n/a       0      n/a
bank_signoff_02   sign-off   +65.56    0         +16.04    n/a       0      13,193
top_signoff_02    sign-off   +89.87    0         +17.70    n/a       0      114,162
release 1.0       release    +89.87    0         +17.70    n/a       0      114,162
eco_01            ECO        +89.86    0         +17.70    n/a       0      114,163
release 1.1       release    +89.86    0         +17.70    n/a       0      114,163
grade_place_01 b  placement  +34.63    0         -8.94     n/a       none   13,095
grade_place_01 t  placement  +18.72    0         -59.20    n/a       none   113,955
grade_route_01 a  sign-off   +56.80    0         +16.15    n/a       0      13,196
grade_route_01 a  sign-off   +48.06    0         +16.05    n/a       0      114,180
grade_route_01 b  sign-off   +41.00    0         +15.23    1         0      13,196
grade_route_01 b  sign-off   +52.17    0         +14.58    2         0      114,183
release 2.0       release    +52.17    0         +14.58    2         0      114,183
flat_1ghz_01      flat       +138.69   0         +17.44    n/a       n/a    114,183
release 2.1       release    +52.17    0         +14.58    2         0      114,183
gating_route_01b  sign-off   +31.31    0         +6.36     n/a       n/a    n/a
gating_route_01b  sign-off   +25.45    0         +15.28    n/a       n/a    n/a
gating_route_01c  sign-off   +47.30    0         +15.71    n/a       0      n/a
gating_route_01c  sign-off   +57.61    0         +16.92    n/a       n/a    n/a
gating_route_01d  sign-off   +49.87    0         +15.29    n/a       n/a    13,204
gating_route_01d  sign-off   +39.78    0         +16.31    n/a       n/a    114,290
release 3.0       release    +39.78    0         +16.31    n/a       0      114,290
eco_02            ECO        +39.78    0         +16.31    n/a       0      114,291
release 3.1       release    +39.78    0         +16.31    n/a       0      114,291
release 4.0 b     release    +58.54    0         +15.80    n/a       0      13,206
release 4.0       release    +32.05    0         +16.83    n/a       0      114,191
release 4.1 b     release    +58.54    0         +15.80    n/a       0      13,206
release 4.1       release    +23.90    0         +12.43    n/a       0      114,210
================  =========  ========  ========  ========  ========  =====  ==========

The run bank_place_02 repeats the fixed flow on a later RTL (2,574 flops) and
has no record. The run top_place_02 a stopped at the scan chain limit, and
b repeats it with the limit raised outside the repository. Top areas include
the four partitions. Hold before the clock tree is with ideal clocks.
For placement runs, overflow is the density overflow at the end of global
placement, and no DRC has been run.

From bank_cts_01 on, WNS is setup at SS and hold is the worst of SS and FF,
both with propagated clocks. The routed runs are timed on extracted
parasitics, bank_route_02 by the sign-off command and the others by the
flow. For them, overflow counts the gcell edges over their adjusted capacity
after global routing (each had free tracks), and DRC is the detailed
router's count. The KLayout deck passed on bank_route_02.

The top's routed runs were made with the scan chain limit raised outside the
repository, as in top_place_02 b. The run top_route_01 a stopped at the
start of detailed routing, and top_route_01 a to c are timed at global
routing because they were not finished. The top's slack is that of the flow
with the partition's views, and the sign-off command's and flat timing's
figures of top_route_02 and top_route_03 stand in their records.

The sign-off runs are the sign-off command's whole runs, timed by it on its
own extraction, with the partitions at the top timed by their Liberty views.
Their DRC is the KLayout deck's count. Runs a and c of top_signoff_01 are in
its record and add no new layout.

The runs from bank_place_03 on are at the outline derived at RTL freeze.
Runs bank_place_03 a and b stopped in global routing, with overflow as the
total of gcell edges over capacity after rerouting. Run top_place_03
stopped in the clock stage, and runs top_ports_01 and top_ir_01 are series
of short runs judged by one figure each (port budget slack and static drop),
which their records list step by step. Runs bank_signoff_02 and
top_signoff_02 are the whole sign-off runs of ``make signoff`` from a clean
build folder, and their figures are recorded in ``runs/signoff.csv``.
Release 1.0 repeats both runs from an empty build folder on commit 9177173
with the release bars, and its figures are theirs.
Run eco_01 is release 1.0's layouts through the ECO stage, timed by the
sign-off command, and release 1.1 repeats it in a clean clone with an empty
build folder on commit 137c031 with the release bars.
Runs grade_place_01 and grade_route_01 are at 0.909 ns (design
specification, section 12): b is the partition and t the top in the first,
and in the second each letter gives the partition's row and then the top's.
Their routed figures are the sign-off command's, whole runs on the flow's
final layouts.
Release 2.0 repeats run grade_route_01 b in a clean clone from an empty build
folder on commit 0b39f1f with the release bars, and its figures are theirs.
Release 2.1 repeats release 2.0's flow in a clean clone from an empty build
folder on commit eaf7f68 with the release bars and the grown testbench. Its
layouts are release 2.0's, byte for byte, and so are its figures.
Run flat_1ghz_01 times release 2.0's layouts of both levels flat in the
functional mode with the core clock at 1.0 ns, the power-on divider, and its
WNS is setup at SS and hold the worst of SS and FF.
The gating_route_01 runs take release 3.0's clock gates through the whole
flow at both levels and are judged by the sign-off command's slack, clocks,
electrical, power and ir checks. Release 3.0 repeats run d in a clean clone
from an empty build folder on commit 82165e3 with the release bars on
commit da0695f, and its figures are theirs.
Run eco_02 is release 3.0's layouts through the ECO stage for release 3.1's
register port change, and release 3.1 repeats it in a clean clone from an
empty build folder on commit 2eb5e63 with the release bars on commit
63a1d23, and its figures are theirs.
Release 4.0 lays both levels out again from RTL by this flow (records
``slvt_40`` and ``top_clock_40``), in a clean clone from an empty build
folder on commit 13b797d with the release bars on commit 16df1be; b is
the partition, whose area counts its cells, taps and SRAMs, and the top's
area counts its cells, taps and macros as before.
Release 4.1 lays the top out again from RTL by the same flow and rebuilds
the partition equal to release 4.0's, in a clean clone from an empty build
folder on commit 3dee6bc, with the release bars on commits ea61ca1
(partition) and 571f6ad (top) on the same layouts (record ``release_4.1``).

