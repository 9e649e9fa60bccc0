=====================================
Top placement 01: first full netlist
=====================================

1. Run
======

The synthesized top (31,243 cells, 7,992 registers) was placed at the slow
corner on the floorplan and grid of ``flow/millau_dnm``: scan flops swapped in
(7,980, the reset synchronizers left out), timing-driven global placement at a
requested density of 0.55, design repair and detailed placement. The
partition stood in as an abstract of its planned outline (230 x 124 um) and
ports, with a timing model taken from its port budgets: an input needs 700 ps
after the pin and an output is valid 650 ps after the clock. Scan chains were
not stitched, no clock tree was built, and wires were estimated from the
placement, so every figure here is an estimate.

2. Cause
========

The spine's rows cover 6,103 um2 once the action SRAMs, register files, PLL
keep-out and notch are taken out: 1,418 um2 in the lower region (y 63.25 to
92) and 4,686 um2 in the upper one (y 142 to 253). The netlist's cells take
5,435 um2. Global placement could not hold the requested density and raised
its target::

  [INFO GPL-0079] New target density: 0.9058
  [INFO GPL-1019] Final overflow: 0.0990

Both regions came out at about 90%, twice the plan's 45% (DR-11). The plan
counted 17,000 to 18,000 cells at the top. The registers alone take 2,930
um2, as the following table shows by unit.

============  =========  ==========
Unit          Registers  Area (um2)
============  =========  ==========
dnm_front         3,181       1,163
dnm_sched         1,708         639
dnm_complete      1,230         448
stations            924         337
dnm_table           735         268
dnm_regs            202          74
============  =========  ==========

3. Results
==========

The plan's figures and the placed ones are compared in the following table.

============================  ============  ================
Figure                        Plan          Placed
============================  ============  ================
Top cells                     17,000        31,243
Top cell area (um2)           about 2,750   5,435
Lower spine density           45%           89.4%
Upper spine density           45%           90.1%
Setup WNS at SS (ps)          0             -10.7
Setup TNS at SS (ps)          0             -12.7
============================  ============  ================

The two setup misses run from a partition's table read data to its station,
which the crowded spine placed 240 ps of buffers away::

  u_bank0/tbl_rdata[15] (dnm_bank)            733.12
  load_slew3718/Y (BUFx3_ASAP7_75t_R)         868.82
  u_station0.out_tbl_rdata[15]/D              991.22
  slack (VIOLATED)                            -10.69

4. Fix
======

No floorplan change recovers a factor of two inside the spine, whose width is
fixed at one sixth of the die by the notch. Either the top's registers come
down toward the plan's count, or the die is widened, which moves the notch,
the partitions' outline and the plan's budgets and so needs a design review.
Placement goes on with this floorplan until one of the two is chosen.

The floorplan itself settled the following points in this run:

- Each action SRAM stands 0.6 um off the partition edge, so the router can
  leave the partition pins on M4 before it climbs over the SRAM.
- The core ends on the last whole site, 12 nm short of the die's east edge,
  so the mirrored pair stands at x = 321.988.
- The upper partition row sits at y = 128.976, on the M4 track pitch, which
  makes the channel 4.976 um.
- Rows across the PLL keep-out are removed, because the PLL's grid spans the
  keep-out and may not overlap rows.

5. Not checked
==============

Hold was not repaired and read -59.0 ps on the name inputs. Timing rests on
the stand-in partition model, not on the hardened partition's views. The
clock tree was not built, the chains were not stitched and nothing was
routed. The M8 straps cross the PLL, which obstructs M1 to M7 only, and IR
drop was not analysed.
