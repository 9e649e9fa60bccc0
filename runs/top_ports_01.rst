======================================
Top, partition port budgets at freeze
======================================

1. Run
======

With the PLL at the foot of the spine (run top_place_03) the project's port
budget check still failed on the placed top, because the stations of the
lower copies stood far from their ports:

.. code-block:: text

   u_bank2    input         134     300 l1_req_key[2]            121.6      3   354.9   -54.9
   Worst path: u_bank2/l1_req_key[2], 121.6 um, 354.9 ps against 300 ps
     u_station2.out_req_key[38]$_DFF_P_               SDFHx1_ASAP7_75t_R       (281.0, 148.8)

2. Cause and fixes
==================

Global placement puts a station's registers where their fan-in from the
scheduler pulls them, which for a lower copy is up to 60 um above its
ports. Each station is now held by a placement region beside its
partition's ports, derived in the layout from the partition's pins, the
action SRAM's inner edge and the PLL keep-out. The fixes were tried in the
order below, each judged on the placed top.

1. A region over the whole half of the spine beside the ports stopped
   global placement (GPL-0301, 195.6% in the region top-level), because the
   placer keeps a region's area from every other cell. The regions are now
   only as large as their registers need at half density.
2. Regions made in the floorplan stage held nothing, because the scan swap
   replaces the flops after it. They are now made just before global
   placement.
3. A region 25 um wide left a lower copy's worst port 77 um from its
   station. At 12 um wide it was 79 um, because the ports then spread
   over 51 um of the inner edge, from just above the notch.
4. The ports were moved to the top 30 um of the inner edge, so that in the
   lower copies they face the foot of the spine logic. The worst port was
   then 72 um away after routing, but the route carries the station's
   output inverter (``SDFHx1`` has only an inverted output) and two repair
   buffers, and the estimate stayed 22.6 ps over.
5. The partition's request paths had 106 ps of slack against the 300 ps
   input budget (run bank_signoff_02 layout, slow corner), so the input
   budget was re-split to 350 ps with the derivation in plan section 7. The
   check now reads the budgets from the partition's constraints, so it
   applies exactly those the partition is signed off against.

3. Result
=========

The worst port of each step is compared in the following table (slow corner,
the project's estimate).

=======================================  ==========  ========  ==========
Step                                     Worst port  Distance  Slack (ps)
=======================================  ==========  ========  ==========
no regions, ports 59 to 110 um           u_bank2     121.6 um  -54.9
regions in the floorplan stage           u_bank2     145.1 um  -70.2
regions 25 um wide                       u_bank2     77.3 um   -26.1
regions 12 um wide                       u_bank3     79.0 um   -27.2
ports on the top 30 um, routed           u_bank3     72.0 um   -22.6
input budget 350 ps, routed              u_bank3     63.6 um   +32.9
=======================================  ==========  ========  ==========

The check passes at all 960 ports of the four copies on the layout of run
top_signoff_02, and flat timing meets there in both modes at SS and FF.
