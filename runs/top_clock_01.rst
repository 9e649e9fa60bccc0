===================================
Top clock 01: root, trunk and trees
===================================

1. Run
======

``flow/millau_dnm/clock.tcl`` was run on placement 02 at the slow corner with
estimated wires, with no timing repair afterwards. The partition stood in as
views written from its own clock-tree database, whose clock pin loads
1.66 fF and whose inner insertion is 206 to 268 ps.

The script builds the clock structure from queries of the placed design:

- The root buffer is the PLL's one load, at the height midway between the
  partition clock pins of the two rows, 12.65 um from the PLL output.
- A trunk buffer on each side of the root and a leaf for each partition run
  in the column between the action SRAM and the PLL keep-out, mirrored about
  the root, so the four clock pins are equally far from it (110.5 um).
- The register tree hangs from its own head beside the root. The tree builder
  then builds it and the register port's tree, with a skew limit of 30 ps.
- The SRAM clock pins and the two forwarded clock ports join the register
  tree afterwards, each through a buffer on the tree net whose arrival comes
  closest to the mean register arrival.
- The reference gets a buffer at its port and one above the keep-out.

2. Results
==========

The insertion delays and slews are given in the following table, in ps,
including the PLL's 50 ps of source latency.

====================================  ==============  ===========
Point                                 Insertion       Slew
====================================  ==============  ===========
PLL output                            50.0            14.2
PLL reference pin                     82.1            13.7
Partition clock pins (four)           160.8 to 161.0  21.4 to 21.7
Core registers (4,875)                285.0 to 304.9  37.7 max
Core registers, mean                  297.5
Register port registers (118)         123.5 to 126.2
Action SRAMs                          296.9, 299.7    28.0 max
Register files                        304.5 to 322.6  48.7 max
``name_clk`` port                     287.4           16.0
``res_clk`` port                      293.9           16.0
====================================  ==============  ===========

The PLL's output slew (14.2 ps, limit 25) and its reference slew (13.7 ps,
limit 40) meet the requirement, and the four partition pins lie within
0.2 ps of each other. The tree builder reported::

  [INFO CTS-0901]  Latency 169.3 - 185.3 ps, skew 16.0 ps, largest slew at a register 37.7 ps, wire 5596 um

Setup WNS was -15.0 ps and TNS -20.4 ps. Hold WNS was -110.6 ps on the
register-port inputs, whose delays count from the clock pin while the
register port's tree adds 125 ps.

3. Balance across the partition boundary
========================================

The partition's registers are clocked at 161 ps plus its inner insertion,
about 367 to 429 ps, which is 70 to 130 ps after the top's registers. Paths
across the boundary still met with estimated wires. The partitions' inputs
had a hold slack of +71 ps and a setup slack of +157 ps, and the stations
took the partitions' outputs with +179 ps of hold and +249 ps of setup slack. The trunk cannot be made
earlier than the root and one buffer, so a later top tree or a shorter
partition tree will close the gap once the partition's tree is final.

4. Not checked
==============

Each register file is tapped through one buffer that drives both of its clock
pins, which arrives 7 to 25 ps after the mean, because the tap delay assumed
for a single pin is too short for two. No repair, routing or extraction
followed, so no figure here is final.
