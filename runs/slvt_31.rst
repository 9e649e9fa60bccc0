=========================================
SLVT 31: the partition's SLVT cells
=========================================

1. Where the SLVT cells came from
=================================

The partition's SLVT share rose from 0.49% (54 cells) in release 2.1 to
4.25% (478 cells) in release 3.0. Synthesis and placement give release
3.0's partition 18 and 54 SLVT cells. The rest come from the setup repair
that follows the clock tree (``cts`` stage), whose log is given below. Nine
ends failed when the repair began, all at the enables of the staging
registers' clock gates, which are timed at the gate's clock pin, where the
tree arrives before it reaches the registers that the gate clocks.

::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -57.225 |     -340.3 |      9 | g_staging\[2\].u_staging_gate.u_icg/ENA
           1s |       0 |    1565 |        0 |      0 |     5 |    +0.0% |   -1.544 |     -171.0 |      8 | g_staging\[2\].u_staging_gate.u_icg/ENA
           2b |       0 |    1565 |      319 |      0 |     5 |    +0.1% |   19.015 |      -14.6 |      1 | g_staging\[1\].u_staging_gate.u_icg/ENA
    [INFO RSZ-0040] Inserted 319 buffers.
    [INFO RSZ-0051] Resized 2412 instances: 375 up, 0 up match, 434 down, 1603 VT

The repair's first step sizes every cell of the block together, for slack
and area, and not only the cells of the failing paths, and its buffering
step splits the partition request ports' wide fanout into the SRAMs' write
data and enables. Of the 478 SLVT cells, 298 are its buffers. Release 2.1's
repair began with eight failing ends, the worst at -29.5 ps on ``u_ram0``'s
chip enable, and ended with 54 SLVT cells. Why its sizing chose fewer SLVT
cells was not traced.

2. Paths
========

``make slvt-paths`` reports the worst setup path at SS through each SLVT
cell of the routed layout and the leakage that each cell costs at TT over
its RVT twin, from the kit's typical Liberty. The main groups of release
3.0's partition are given in the following table, from the run on the
layout that ``make release-3.0`` rebuilds (release 3.1 keeps it). A cell's
name gives its origin: ``rebuffer`` and ``load_slew`` cells are repair
buffers, ``remap`` cells come from cones that the repair rebuilt, ``input``
cells are port buffers, and the others are synthesis cells that the repair
swapped.

=====  ===========  =========  =============================================
Cells  Leakage, nW  Worst, ps  Path (start to end)
=====  ===========  =========  =============================================
225    3,600        +118.9     ``l0_req_op`` to ``u_ram0`` write data
51     1,085        +139.7     ``l1_req_op`` to ``u_ram7`` write data
32     477          +121.5     ``u_channel0.s2_valid`` to the staging words
25     485          +107.2     ``l1_req_op`` to ``u_ram5`` write data
17     217          +167.2     ``l0_req_key`` to ``u_ram0`` address
13     309          +76.3      ``rst_n`` to the staging gates' enables
18     444          +107.8     ``l0_req_op``, ``l0_req_key`` and ``l0_req_valid``
                               to the ``u_ram0`` clock gate's enable
97     1,514        +49.6      the rest, 37 smaller groups
=====  ===========  =========  =============================================

The 478 cells cost 8.13 uW of leakage at TT against their RVT twins, which is
0.033% of the partition's 24.82 mW. Release 2.1's 54 cells cost 0.99 uW on
the same count. The worst path through any SLVT cell has +49.6 ps at SS
after routing, only three have under +60 ps, and 24 have under +100 ps, so
the cells were swapped on paths that met by a wide margin.

3. Open for a later layout release
==================================

Release 3.1 keeps release 3.0's partition layout, so no cell is swapped
back. A later layout release can let the repair after the tree change only
the cells of failing paths in the partition's ``cts`` stage, and recover
leakage with an RVT swap on the routed layout where a cell's path keeps its
margin (``repair_timing -recover_power``). A swap between flavors changes no
routing, only the GDS. Neither was tried here.
