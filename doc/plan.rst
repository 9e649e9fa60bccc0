.. ----------------------------------------------------------------------------
.. plan.rst
.. Millau-DNM specification, floorplan and clocking
.. ----------------------------------------------------------------------------

===============================
Millau-DNM design specification
===============================

Millau-DNM matches domain names against a rule trie for the mobile
traffic-steering gateway, in ASAP7 at 1.1 GHz, the speed grade of release 2.0
(section 12), with the clock gating of release 3.0 (section 13), the
register port change of release 3.1 (section 14) and the layout of release
4.0 (section 15). A name
arrives as up to eight 16-byte beats with a 32-bit flow tag. The front end
folds case, splits the name into labels and hashes each label to 20 bits. The
walk starts at the root and takes one trie step per label, top-level domain
first. Each step hashes the parent node and the label hash into a bank, two
candidate buckets and a tag, and reads both buckets in one of four bank
partitions. The deepest matching rule indexes an action table, and an 80-bit
result leaves with the flow tag. The ports, registers and data formats are
specified in the Millau-DNM interface specification.

The block has two levels. The top, ``millau_dnm``, holds the front end, the
scheduler, the action table, the register port and the PLL in a vertical
spine. The partition ``dnm_bank`` is hardened once and placed four times as
``u_bank0`` to ``u_bank3``, with no parameter override.


----------------------------------------------------------------------------
1 Units
----------------------------------------------------------------------------

The units are listed in the following table with their planned sizes. Every
module is in its own file ``rtl/NAME.sv``. The top's rows add up to about
18,000 cells against the estimate of 17,000 in the requirements.

=======================  =========  =====================================================  ===============
Module                   Level      Function                                               Cells (plan)
=======================  =========  =====================================================  ===============
``millau_dnm``           top        instances, wiring, clock forwarding                    none
``dnm_front``            top        beat input, case fold, label split and hash, slot      5,500
                                    allocation, context write, first-step launch
``dnm_sched``            top        ready set, issue lane, step hash, in-flight pipes,     3,500
                                    response stage, walk-state update
``dnm_station``          top        one register stage each way at a partition's ports     1,400
                                    (four instances)
``dnm_complete``         top        completion queue, action read and correction,          1,500
                                    result assembly
``dnm_table``            top        edge staging, ECC generation, row and action           2,500
                                    commands, clear sweep, fence, counters
``dnm_regs``             top        register port, PLL control and status, crossing        1,500
                                    into the core domain
``dnm_resets``           top        reset synchronizers and power-on state                 in wrappers
wrappers                 both       ``dnm_edge_ram``, ``dnm_action_ram``,                  300
                                    ``dnm_ctx_ram``, ``dnm_clock_gate``, ``dnm_sync``,
                                    ``dnm_reset_sync``
hold and repair buffers  top        about five on each input of the seven spine SRAMs      1,800
``dnm_bank``             partition  staging register, eight SRAMs, table bus               20,000
``dnm_bank_channel``     partition  request register, SEC-DED on a bucket, tag compare,    in ``dnm_bank``
                                    response (two instances)
=======================  =========  =====================================================  ===============

The sizes measured so far are given in the following table. The partition and
the front end were synthesized alone at the slow corner, and the top's
figures are those of the synthesis in front of the placement run named.

=================================  ===============  ======  =========
Design                             Run              Cells   Registers
=================================  ===============  ======  =========
``dnm_bank``, 8 entries a bucket   unit synthesis   9,073   2,570
``dnm_bank``, 4 entries a bucket   unit synthesis   6,314   1,526
``dnm_front``, first version       unit synthesis   11,047  2,548
``dnm_front``, reduced             unit synthesis   6,674   897
top, first netlist                 top_place_01     31,243  7,992
top, reduced front end             top_place_02     21,766  4,993
``dnm_bank`` at RTL freeze         bank_signoff_01  8,688   2,574
top at RTL freeze                  top_signoff_01   20,051  4,498
=================================  ===============  ======  =========

The first netlist of the top filled both spine regions to about 90%
(section 6.2). The front end was then reduced by writing a name's context at
its first beat and queuing only the launches, and the scheduler and the
completion unit were reduced after it. The RTL is frozen at the netlists of
runs bank_signoff_01 and top_signoff_01 (section 10).

The requirements estimate 20,000 cells for the partition, about twice the
measured size. ``BUCKET_ENTRIES`` = 8 is chosen because it comes nearest that
estimate, and no logic is added to reach it.

The package ``dnm_pkg`` holds the shared sizes and the pure functions (label
hash byte expansion, step hash, SEC-DED), so no unit has its own copy. The
SRAM and PLL simulation models are in ``macros/`` under the macros' names.


----------------------------------------------------------------------------
2 Pipeline
----------------------------------------------------------------------------

Two sources launch lookups. The front end launches every name's first step
(depth 0, parent the root) with the top-level label's hash, which it already
holds. The scheduler's issue lane launches every later step and the table's
row operations, one per cycle, with row operations first. The front end
launches only in a cycle where the lane launches nothing, a row operation or
the step of a name's last kept label, so at most one response per cycle needs
a walk-state write. Two lookups in one cycle must go to different partitions,
and the front end waits otherwise. A first step that has waited while the
scheduler's two-entry launch buffer is full is written to the walk state as a
depth-0 step and issued by the lane like a later step, so that names keep
flowing into free slots when the lane is saturated or results are held back.
Such a move uses the walk-state write port only in a cycle with no step at the
response stage, so a response's write always has the port. A move is needed
only when first steps are blocked, and adds no demand at the rated load.
At the rated load the front end's path carries the first steps. A lookup
drives both channels of its partition with the same tag and id, where the id
is the slot and the depth.

The lane grants the ready slots round robin by slot number, so a ready step
waits for at most one grant to each other ready slot. A name with a name
error makes no lookup and cannot be moved, so while lookups are stopped it
holds the head of the launch buffer. The front end's name queue, which holds
a name from its first beat to its launch, then fills its five places and
``name_ready`` falls. The interface specification gives the exact counts at
the ports and the order in which waiting walks complete.

One trie step takes 9 cycles from issue to the next dependent issue, against
the requirement's 12. Every channel has the same stages, so responses return
in launch order. The stages are given in the following table.

=====  =========  ==================================================================
Cycle  Place      Stage
=====  =========  ==================================================================
0      top        pick a ready slot (round robin), present walk-state and context
                  read addresses
1      top        select the label, step hash, request register
2      top        outbound station register, at the partition's ports
3      partition  request sampled, SRAM latches the address
4      partition  SRAM read, output register
5      partition  SEC-DED correction register
6      partition  tag compare, hit select, response register
7      top        inbound station register
8      top        merge the channels, new best rule, walk-state write or completion,
                  slot ready
9      top        next issue of the same slot
=====  =========  ==================================================================

The label count and the truncation flag come with the first step, are kept in
the walk state and travel with every later step, so the response stage knows
which label is the last (DR-01). The context and walk-state words are given
in the following table. Context word k (SRAM k) of a slot holds labels 2k and
2k+1.

================  ===========  ==================================================
Word              Bits         Field
================  ===========  ==================================================
context k         ``[19:0]``   label 2k hash
context k         ``[39:20]``  label 2k+1 hash
context 2         ``[55:40]``  flow tag [15:0]
context 3         ``[55:40]``  flow tag [31:16]
context 3         ``[59:56]``  label count
context 3         ``[60]``     truncation flag
context 3         ``[61]``     name error
walk state        ``[13:0]``   node
walk state        ``[16:14]``  depth
walk state        ``[20:17]``  label count
walk state        ``[21]``     truncation flag
walk state        ``[33:22]``  best rule
walk state        ``[34]``     best rule valid
walk state        ``[35]``     best rule is a wildcard
================  ===========  ==================================================

A step from the lane and a first step from the front end can end their walks
in the same cycle, so the completion queue takes two entries a cycle, in
launch-lane order, and drains one. When it is nearly full, the lane and the
front end stop launching lookups and row operations go on (DR-09).


----------------------------------------------------------------------------
3 Rate
----------------------------------------------------------------------------

One name every 4 cycles with four labels needs one first step from the front
end and three later steps from the issue lane every 4 cycles. Every shared
resource at that load is listed in the following table.

=====================================  ==================================  ================
Resource                               Capacity per cycle                  Demand per cycle
=====================================  ==================================  ================
name beats (32 bytes)                  1                                   0.5
issue lane (later steps)               1                                   0.75
first-step launch                      1 in the cycles the lane leaves     0.25 of 0.5
                                       free or spends on a last label      eligible
lookups (four partitions)              4                                   1.0
walk-state read                        1                                   0.75
walk-state write (responses not last)  1                                   0.75
context write (four SRAMs together)    1                                   0.25
context read at issue                  1 per SRAM                          0.25 on SRAM 0,
                                                                           0.5 on SRAM 1
context read at completion             1 per SRAM (SRAMs 2 and 3)          0.25
action read and result                 1                                   0.25
=====================================  ==================================  ================

A name takes about 55 cycles from its first beat to its result (2 beats, the
label split and hash, 4 steps of 9 cycles and the completion), so the rated
load keeps about 14 of the 64 slots busy.

A step at depth 4 or more reads context SRAM 2 or 3, which the completion
also reads for the flow tag. The completion has the SRAM first, but a step
waits at most 2 cycles; then it takes the SRAM and the completion read waits
one cycle (R2-1). Such a step therefore takes at most 11 cycles from issue to
the next dependent issue, within the requirement's 12, and neither side can
starve the other.


----------------------------------------------------------------------------
4 Memories
----------------------------------------------------------------------------

All 39 SRAMs are the ASAP7 platform's fake memories, with typical timing
only, so every figure that rests on them is an estimate. They are listed in
the following table.

=================  ======================  =====  ==========================  ==============================
Use                Macro (um)              Count  Instances                   Contents
=================  ======================  =====  ==========================  ==============================
edge memory        ``fakeram_256x128``     32     ``u_ram0..7`` in each       channel c uses SRAMs 4c to
                   16.72 x 84.0                   partition                   4c+3, two edges a row
action table       ``fakeram7_2048x39``    2      ``u_act0``, ``u_act1``      4,096 actions with SEC-DED,
                   20.33 x 166.6                                              index bit 11 selects the SRAM
context            ``fakeregfile_64x64``   4      ``u_ctx0..3``               labels, flow tag, name status
                   8.36 x 28.0
walk state         ``fakeregfile_64x64``   1      ``u_walk``                  node, depth, count, best rule
=================  ======================  =====  ==========================  ==============================

Every SRAM sits behind a wrapper (``dnm_edge_ram``, ``dnm_action_ram``,
``dnm_ctx_ram``) with the project's own simulation model in ``macros/``,
named as the macro. The models write by overwriting and have the LEF's pins,
because the platform's fake RAM models OR a write into the old word and its
register file model has single-port pins (DR-05). A read returns data after
the clock edge that samples the address, and holds it until the next read. A
register file read and write of one address in one cycle returns the old
word, which the design never relies on, because a slot's state is read no
earlier than the cycle after it is written. Both register file clocks are
tied to ``core_clk``. The models start with random contents (R2-6).

The edge memory holds 16,384 entries for about 8,200 edges of 4,096 rules.
The table loader of the model places each edge in the less full of its two
candidate buckets. Its load test (``python3 model/dnm_model.py loadtest``,
4,096 rules with 1 to 4 labels, 40% wildcards, 8,206 edges) gave the results
in the following table (DR-02).

==============  ==========  =============  ============  ==========================
BUCKET_ENTRIES  Placed      Highest fill   Load          Seeds 0 to 15 that fit
==============  ==========  =============  ============  ==========================
8               8,206       6 of 8         50.1%         16
4               8,206       4 of 4         50.1%         16
==============  ==========  =============  ============  ==========================

At 4 entries 47 buckets are full, so a larger table needs a second seed more
often. The RTL default of 8 entries is the one hardened (section 1).


----------------------------------------------------------------------------
5 Clocks, resets and modes
----------------------------------------------------------------------------

The clocks are listed in the following table. The names are those of the
constraints and of the sign-off limits.

============  =====  ========  ======================================================
Clock         Mode   Period    Source
============  =====  ========  ======================================================
core_clk      func   0.909 ns  PLL output pin ``u_pll/clk_out``, ``ref_clk`` times the
                               divider 11, 50 ps source latency
name_clk      func   0.909 ns  core_clk forwarded on the ``name_clk`` port
res_clk       func   0.909 ns  core_clk forwarded on the ``res_clk`` port
reg_clk       func   5.0 ns    port ``reg_clk``, asynchronous to core_clk
ref_clk       func   10.0 ns   port ``ref_clk``, loads only the PLL reference pin
scan_clk      shift  10.0 ns   port ``ref_clk`` through the PLL bypass to every core
                               register
reg_clk       shift  10.0 ns   port ``reg_clk``, shifts the register-domain chain
============  =====  ========  ======================================================

After every power-on the PLL runs at divider 10, which gives core_clk and the
forwarded clocks a period of 1.0 ns, until software sets the divider 11
(section 12.1). The functional constraints of both levels time core_clk at
0.909 ns only. That also holds the 1.0 ns start, because a longer period
leaves setup more time and does not change hold.

The partition's constraints name the clock on its ``clk`` port ``core_clk`` in
``func`` and ``scan_clk`` in ``shift``. Setup uncertainty is 30 ps, including
the PLL's 15 ps of jitter, and hold uncertainty is 10 ps, on every clock. The
neighbours run on the forwarded clocks, so the name and result budgets count
from those pins (DR-10).

The reset structure is in ``dnm_resets``. It has four two-flop synchronizers
that synchronize both assertion and release (R2-4), and every other register
has a synchronous reset or none, so every functional register can become a
scan flop. The synchronizers are given in the following table.

================  ========  ==================================================
Output            Domain    Asserted by
================  ========  ==================================================
core reset        core      ``rst_n`` low, PLL not locked, or the PLL stop
                            request from ``PLL_CTRL``
register reset    register  ``reg_rst_n`` low
``reg_por``       register  ``rst_n`` and ``reg_rst_n`` low together
``core_por``      core      a register-domain flag, held from power-on until
                            the core has entered and left reset
================  ========  ==================================================

``reg_por`` resets ``PLL_CTRL`` and holds the PLL reset pin for the time
given in section 7.4, step 2, of the interface specification (R2-2).
``core_clk`` is stopped while the PLL is held, so ``core_por`` cannot be taken
from the reset pins in the core domain. The register domain holds it instead,
and it starts the clear sweep (R2-6). In
``test_mode`` the synchronizers, the lock condition and the stop request are
bypassed, so the register domain takes a stop request as done at once. The
behaviour that software and the neighbours see for each reset is specified in
section 7 of the interface specification.

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift``
(both at 1, the PLL held in reset and bypassed, every clock gate open).


----------------------------------------------------------------------------
6 Floorplan
----------------------------------------------------------------------------

6.1 Outline
===========

The outline is a rectangle of width W notched at mid-south, W/6 wide and a
quarter of the height deep, for the flow action engine. The spine above the
notch is as wide as the notch. It must hold the two action SRAMs side by side
with the PLL's keep-out between them, so its width is at least
2 x 20.33 + 50 = 90.66 um. It is rounded up to 92 um, which gives W = 6 x 92 =
552 um and partitions (552 - 92) / 2 = 230 um wide.

The partition height follows from its area at 52% utilization (cells, taps
and macros over the core, measured on the routed partition). The terms are
given in the following table.

====================================  ===============
Term                                  Area (um2)
====================================  ===============
8 edge SRAMs, 16.72 x 84.0            11,235
cells at the scan netlist (20,000)    2,800
cell growth to routing, 8 to 24%      220 to 670
taps                                  200
total                                 14,460 to 14,910
====================================  ===============

At 52%, the core needs 27,800 to 28,670 um2, and a width of 230 um gives a
height of 121 to 125 um. The first outline is 230 x 124 um (28,520 um2), which
gives 50.7% to 52.3% over the growth range (DR-13). The die is then
124 + 5 + 124 = 253 um high with a 5 um channel between the rows, and the
notch is 253 / 4 = 63.25 um deep.

The routed partition of run bank_route_02 has 10,808 cells and a utilization
of 46.2%, below the 52% of the derivation, because its synthesized size is
about half the 20,000 cells assumed (section 1). The outline derived at RTL
freeze is given in section 6.5.

6.2 Placement
=============

The floorplan as built is given in the following table, with the origin at
the die's south-west corner. It is the one of run top_place_02, set in
``flow/millau_dnm/floorplan.tcl`` and its settings.

========================  ====================================================================
Object                    Place (um)
========================  ====================================================================
die                       552 x 253 bounding box, notch x 230 to 322, y 0 to 63.25
``u_bank2``, ``u_bank3``  230 x 124 at x = 0 (R0) and x = 321.988 (MY), y = 0
``u_bank0``, ``u_bank1``  same columns, y = 128.976
spine                     x 230 to 322, y 63.25 to 253
``u_act0``, ``u_act1``    x = 230.67 (MY) and x = 301.024 (R0), y 66 to 232.6,
                          pins facing the centre
PLL                       x 261.024 to 291.024, y 102 to 132
PLL keep-out              x 251.024 to 301.024, y 92 to 142, no rows
clock root                the PLL's one load, 12.65 um from its output pin
lower spine logic         y 63.25 to 92: table controller, completion, action path,
                          result pins, stations of the lower partitions
upper spine logic         y 142 to 253: front end, register files, scheduler, register
                          port, stations of the upper partitions
========================  ====================================================================

The right-hand partitions stand at x = 321.988 because the core ends on the
last whole site, 12 nm short of the die's east edge. The upper row sits on
the M4 track pitch, which makes the channel between the rows 4.976 um. The
action SRAMs stand 0.67 um and 0.63 um off the partition edges, so the router
can leave the partition pins on M4 before it climbs over the SRAM. The PLL is then exactly
10 um from ``u_act1`` and 10.024 um from ``u_act0``. Rows across the keep-out
are removed, because the PLL's grid spans the keep-out and must not overlap
rows.

Because the notch shortens the spine, the lower partitions face the flow
action engine along the lowest 63.25 um of their inner edge. Every partition
port therefore sits on the inner edge between y = 66 and 124 of the
partition, above the notch. Inside a partition the eight SRAMs stand along
the south edge in pairs that share pin channels, channel 0's group on the
outer side and channel 1's on the inner side. Logic fills a band along the
north edge and a column at the inner edge.

The spine regions are estimated in the following table at 0.14 um2 a cell,
the figure of the partition's estimate (DR-11).

==================  ==========  =================================  ==========  ===========
Region              Area (um2)  Contents                           Cells       Utilization
==================  ==========  =================================  ==========  ===========
lower spine logic   1,590       table, completion, two stations    4,700       41%
upper spine logic   6,530       front end, scheduler, registers,   11,200      42%
                                two stations, 5 register files
==================  ==========  =================================  ==========  ===========

With cell growth both come out near 45%. The placed densities are given in
the following table.

==================  ============  ============
Region              top_place_01  top_place_02
==================  ============  ============
lower spine logic   89.4%         61.9%
upper spine logic   90.1%         62.7%
==================  ============  ============

The first netlist of the top was twice the planned size, and the spine's
width is fixed at one sixth of the die by the notch, so the top's registers
were reduced (section 1) instead of the die being widened.

6.3 Clock distribution
======================

On the first outline the clock root buffer stood north of the PLL at the
height midway between the partition clock pins of the two rows, 12.65 um
from the PLL's output pin, so it was the PLL's one load within 15 um and
outside the 10 um keep-out. Each partition's clock pin was on its inner edge
at a partition height of 79.5 um, and every clock pin was about 46 um across
and 64.5 um up or down from the root, so the four arrived at the same time
without padding (DR-12). A trunk buffer on each side of the root and a leaf
for each partition ran in the column between the action SRAM and the
keep-out. The top's clock trunks reach the partition pins on M7, and top
nets cross the action SRAMs on M6.

At RTL freeze the PLL stands at the foot of the spine (section 6.6), so the
root, 12 um north of the PLL's output, can no longer stand midway between
the rows. The partition clock pin moves down to a partition height of 60 um,
the lowest point clear of the notch, which puts the lower copies' pins 44 um
below the root and the upper copies' 76 um above it. The trunk buffers stand
beside the root in the 9 um channels between the action SRAMs and the
register files. The lower leaves cannot stand in the keep-out, so they stand
just above it and their last 37 um run down over the action SRAM. The
difference in wire is small against the buffers' delay, and the four pins
arrive within 1.7 ps of each other (run top_signoff_02, reported by the
clock stage at the slow corner with estimated wires).

The clock figures of run top_clock_01 (slow corner, estimated wires) and of
run top_signoff_02 (the clock stage's arrivals at the slow corner with
estimated wires, the reference's rising arrival from the routed layout's
timing summary, and the PLL check's slews on the routed layout) are given in
the following table. Arrivals at the partition pins include the PLL's 50 ps
of source latency.

=========================  ==============  ==============  ===============  ===============
Point                      top_clock_01    top_signoff_02  Slew (ps)        Slew limit (ps)
                           (ps)            (ps)            top_signoff_02
=========================  ==============  ==============  ===============  ===============
PLL output                 50.0            50.0            14.1             25
PLL reference pin          82.1            76.5 to 86.2    15.1             40
partition clock pins       160.8 to 161.0  157.0 to 158.7  not reported     none
=========================  ==============  ==============  ===============  ===============

SRAM clock pins and forwarded clock ports leave the tree builder and join
the built tree through a tap buffer each. At 0.909 ns (section 12) the taps
are placed on measured arrivals. Each tap tries the tree nets that rank best
by an estimate and keeps the one whose measured arrival lies closest to its
aim at both corners, because the tap's wire and the SRAM's clock pin had
taken 58 to 85 ps at SS against the 45 ps first assumed. The aims are given
in the following table (run grade_place_01).

=====================  =========  ==================================================
Tap                    Level      Aim
=====================  =========  ==================================================
edge SRAM clock pins   partition  40 ps before the mean register arrival at SS, so
                                  the SRAMs' 50 ps hold time takes no hold buffer
                                  on the request inputs and the read path gains
                                  the same time
action SRAMs and       top        the mean register arrival at SS
register files
``name_clk``           top        at least 30 ps after the early mean arrival of its
                                  capture registers at FF, taken from a tree net
                                  that clocks them, so the name inputs meet hold
                                  without hold buffers
``res_clk``            top        the mean arrival of its registers at SS
=====================  =========  ==================================================

6.4 Layers
==========

Partitions route to M6 and the top to M7. M8 and M9 carry power. The notch is
blocked on every layer, and nothing is routed over the PLL.

6.5 Outline at RTL freeze
=========================

The outline is derived again from the frozen partition as routed in run
bank_signoff_01. Its terms are given in the following table.

=====================================  ==========
Term                                   Area (um2)
=====================================  ==========
8 edge SRAMs                           11,235.8
cells, routed (10,808)                 1,887.2
taps                                   55.1
total                                  13,178.1
=====================================  ==========

At 52% the core needs 25,342 um2. The width stays 230 um (229.986 um of
sites), so the height is 110.19 um, rounded up to 409 rows of 0.27 um
(110.43 um). The partition outline at freeze is therefore 230 x 110.5 um
(25,415 um2), which gives 51.9% with the routed cells of bank_signoff_01.

The die follows from it. Rows of 0.27 um end 0.268 um below a die height of
225.988 um, so the upper row stands on the 48 nm M4 track pitch at
y = 115.2 um, with a channel of 4.7 um, and the die is 552 x 225.988 um. Its
bounding box holds 124,745 um2 (``die_area_um2``), against 139,656 um2 for the
first outline. The notch is then 225.988 / 4 = 56.497 um deep and the spine
169.49 um tall. The spine still holds the 166.6 um action SRAMs, with 2.9 um
to spare.

With the PLL kept in the middle of the spine, the region below its keep-out
came out at 71.5% and the region above at 67.5% after placement (run
top_place_03), before the clock tree and repair, which add about 7 points.
The spine is as wide as the notch and the die area is the goal, so the
spine's area is fixed. The PLL therefore stands at the foot of the spine,
where the lower 9.5 um of its keep-out lie over the notch, which holds no
cells anyway. The spine then has one region of logic above the keep-out,
97.0 to 225.988 um, and the register files stand two high in it.

6.6 Placement at RTL freeze
===========================

The floorplan at the outline of section 6.5 is given in the following table,
with the origin at the die's south-west corner. It is the one of run
top_signoff_02, set in ``flow/millau_dnm/setup.tcl`` and
``flow/dnm_bank/setup.tcl``.

========================  ====================================================================
Object                    Place (um)
========================  ====================================================================
die                       552 x 225.988 bounding box, notch x 230 to 322, y 0 to 56.497
``u_bank2``, ``u_bank3``  230 x 110.5 at x = 0 (R0) and x = 321.988 (MY), y = 0
``u_bank0``, ``u_bank1``  same columns, y = 115.2
spine                     x 230 to 322, y 56.497 to 225.988
``u_act0``, ``u_act1``    x = 230.67 (MY) and x = 301.024 (R0), y 57.936 to 224.536,
                          pins facing the centre
PLL                       x 261.024 to 291.024, y 57.024 to 87.024
PLL keep-out              x 251.024 to 301.024, y 47.024 to 97.024, no rows
clock root                12 um north of the PLL's output pin, at y = 99.0
register files            two high at y = 130.032 and 160.032: ``u_ctx1`` over ``u_ctx0``
                          (R0, x = 260.0), ``u_ctx3`` over ``u_ctx2`` (MY, x = 268.36),
                          ``u_walk`` in the lower row (MY, x = 283.664)
channel stations          12 um wide beside the action SRAM on their partition's side,
                          y 97.0 to 111.6 (lower copies) and 203.0 to 217.5 (upper)
spine logic               y 97.024 to 225.988 between the action SRAMs
result pins               notch floor, x 234 to 259 and 293 to 318
========================  ====================================================================

The action SRAMs stand 1.44 um above the notch floor and 1.45 um below the
die's north edge. They block M1 to M4 only, so the result pins on the notch
floor and the pins on the north edge, all on M5, reach the spine over them.
Nothing is routed over the PLL, so the result pins take the floor on either
side of it. Each register file column leaves a 9 um channel to the action
SRAM beside it, and 6.9 um between the middle column's pins and the
walk-state file's back, so that every pin edge of a register file faces a
channel of its own. The trunk columns of section 6.3 run in the two outer
channels.

Inside the partition the eight SRAMs stand along the south edge back to
back in pairs. Each 10 um pin channel between pairs serves two SRAMs, the
first SRAM's pins face a 5 um channel at the west edge, and the last SRAM's
pins face the column under the ports, where the responses leave. The row is
172.8 um long, the column 57.2 um wide, and the band along the north edge
25.5 um high. With the pin channels kept free of rows, the logic stands in
the band and runs down the column beside the last SRAM (run bank_signoff_02).
Pin channels that held rows drew the SRAM logic down into them, and their
mouths overflowed in global routing (run bank_place_03).

The ports stand on the top 30 um of the inner edge, from y = 80.43 to
110.43, and the clock pin at y = 60. In a lower copy the span faces the PLL
keep-out and the foot of the spine logic, and in an upper copy the spine
logic at y 195.6 to 225.6. Each channel station is held by a placement
region to a 12 um column beside the action SRAM on its partition's side,
centred on the port span or just above the keep-out, and as high as its
registers need at half density. The distances of section 7 follow from it.

The spine density and the partition utilization at RTL freeze are given in
the following table, as measured by the project's checks on the routed
layouts.

=====================  =====================================  ======  ==============
Figure                 Area (um2)                             Value   Run
=====================  =====================================  ======  ==============
spine density          3,709 of cells in 5,508 free           67.3%   top_signoff_02
partition utilization  13,193 of cells, taps and macros in    51.95%  bank_signoff_02
                       25,397 of core
=====================  =====================================  ======  ==============

----------------------------------------------------------------------------
7 Partition port budgets
----------------------------------------------------------------------------

The step loop of section 2 gives the partition one cycle from the outbound
station register (cycle 2) to the SRAM's address latch (cycle 3), and one
cycle from its response register (cycle 6) to the inbound station register
(cycle 7). Each cycle is shared between the top and the partition. A port's
budget is the share of the period spent outside the partition: the
station's clock-to-output and the top's wire to an input port, or the top's
wire and the station's setup from an output port. The partition gets the rest
of the period less the 30 ps uncertainty. One set of budgets holds in all
four placements (R0 and MY, upper and lower), so the worst placement sets
each figure.

On the first outline the longest route ran from a lower copy's port at
y = 124 to its station below the PLL keep-out, across the action SRAM, about
90 um. For an input, the station's clock-to-output (77 ps), a ``BUFx4``
driving 16 fF (70 ps) and 20 ps of wire came to 175 ps with the 5% derate. A
skew allowance of 50 ps between the station's clock and the partition's mean
register arrival made 225 ps, and the budget was 300 ps. The project's
estimate on that layout missed it by 51.3 ps at 30 ports, because station 3's
registers stood 116 um from their pins.

At RTL freeze each station is held beside its partition's ports (section
6.6), and the longest route runs from a lower copy's port at the foot of its
span (y = 80.4) over the action SRAM to its station just above the keep-out,
about 75 um. The station register ``SDFHx1`` has only an inverted output, so
an inverter stands at the start of every route, and repair puts one or two
buffers on the longer ones. With 95 ps of clock to output, 40 ps for each of
three cells, 47 ps of wire and the skew allowance, an input comes to 330 ps
with the derate. The partition's request paths had 106 ps of slack against
300 ps (run bank_signoff_02, slow corner), so the input budget is re-split to
350 ps, which leaves 620 ps inside. For an output, the same wire and buffer,
the station's 54 ps setup and the skew allowance come to about 200 ps. The
budget stays 350 ps, which leaves about 620 ps inside for the path from the
response register. The reset gets 500 ps, because the top's reset tree
reaches all four copies. In shift mode the scan ports and the reset come
from the top's pins, with the tester's 2,500 ps and up to 500 ps across the
top.

At 0.909 ns (section 12) the period is 91 ps shorter, and the budgets are
re-split from the top's station routes as the project's estimate measures
them on the layout of release 2.0. Three cells now stand on the worst input
route, u_bank3's ``l0_req_op[0]`` over 62 um, which comes to 316 ps. The
input budget is 340 ps, so the route keeps 24 ps and the partition 569 ps
for its request paths to the SRAM pins. The worst output route, u_bank3's
``tbl_rvalid``, comes to 187 ps, and the output budget is 300 ps, which
leaves 609 ps inside. The partition's SRAM clocks are aimed 40 ps before its
mean register arrival (section 6.3), so a request path keeps its setup
without hold buffers from the SRAMs' 50 ps hold time.

The budgets of release 2.0 are given in the following table, with those of
release 1.1 at 1.0 ns, and with the reset's budget of release 4.0. Every
minimum is 0. The reset kept its 500 ps of release 1.1 up to release 3.1.
Release 4.0 sets it from the top's worst reset route, which came to 380 ps
after the partition's mean register arrival at SS in release 3.1's top and
to 329 ps in release 4.0's: 400 ps keeps 20 ps over the worse (section 15.3).

==================================================  ======  =========  ===========  ===========
Ports                                               Mode    Direction  Max (ps)     Release 1.1
==================================================  ======  =========  ===========  ===========
``lc_req_*``, ``tbl_valid``, ``tbl_we``,            both    input      340          350
``tbl_addr``, ``tbl_wdata``
``lc_rsp_*``, ``tbl_rvalid``, ``tbl_rdata``         both    output     300          350
``rst_n``                                           func    input      400          500
``scan_in``, ``scan_out``                           func    both       0            0
``scan_in``, ``rst_n``                              shift   input      3,000        3,000
``scan_out``                                        shift   output     3,000        3,000
==================================================  ======  =========  ===========  ===========

The budgets count from the partition's mean register clock arrival. Flat
timing across both levels checks the arrival that the clock tree gives.


----------------------------------------------------------------------------
8 Power
----------------------------------------------------------------------------

Partitions carry M1 and M2 rails and M5 and M6 straps, and their supply pins
are the M6 straps. The spine's rows have the same grid. The top adds M7
straps and an M8 and M9 mesh over the whole die, and joins the partitions
from M7. The mesh has 2 um straps, the widest that M8 and M9 allow, at a
pair pitch of 6 um, because M9 has 0.4 ohm a square in the sign-off
extraction. Bumps are 16 um pads on M9, 50 um apart in each rail, the two
rails offset by half that in both directions. The top's supply pins are the
pieces of the M9 straps under the bumps, so the bumps are the feed points of
the IR analysis. ``VDDPLL`` has its own bump above the PLL and its own
straps, the mesh leaves a hole for them, and two VSS straps on each side of
the PLL join its ground bars to the mesh.

The drops of the two levels add, so the 2% static IR limit is shared out as
given in the following table.

=========  =====  ======================================================
Level      Share  Drop at 0.7 V
=========  =====  ======================================================
partition  0.5%   3.5 mV, from the M6 supply pins
top        1.5%   10.5 mV, from the bumps to the partition supply pins
=========  =====  ======================================================

The SRAM loads for the analysis are 2.0 mW per 256x128, 1.5 mW per 2048x39
and 1.0 mW per register file, and the PLL draws 2.8 mW from ``VDDPLL``. They
stand as ``macro_mw`` in the locked limits of each level. The sign-off
command adds them to the power that each macro's Liberty view gives on the
workload, so every SRAM is counted with both. A partition's own analysis
does not reach the top, so the top's analysis counts each placed copy of the
partition with the power of the partition's own sign-off run, which is the
sign-off command's default for a hardened block (R2-5). The activity for both
levels comes from the workload run of the testbench.

The macro powers counted in the release 1.0 sign-off runs, on the layouts of
bank_signoff_02 and top_signoff_02, are given in the following table at TT.
The Liberty figure is the sum over the power check's instance list, and each
level's total is the report's ``macro_power_mw``.

=========  ===================  =====  ============  ==========  ==========  ============
Level      Macro                Count  Liberty (mW)  Added (mW)  Each (mW)   Counted (mW)
=========  ===================  =====  ============  ==========  ==========  ============
partition  256x128 SRAM         8      22.43         16.0        4.80        38.43
top        2048x39 SRAM         2      5.61          3.0         4.30        8.61
top        64x64 register file  5      27.40         5.0         6.48        32.40
top        PLL                  1      0.001         2.8         2.80        2.80
top        ``dnm_bank``         4      0             157.22      39.31       157.22
top        all                  12                                           201.04
=========  ===================  =====  ============  ==========  ==========  ============

The partition row of the top holds the power of the partition's own run,
which counts its eight SRAMs at 4.80 mW each. Every SRAM is therefore counted
with 2.80 mW (5.48 mW for a register file) above the stated load, which is
22.43 mW more in each partition and 33.01 mW more in the top's own macros.
The drops below are pessimistic by the current of that extra power. They were
not computed again with the stated loads alone. A static drop grows with
every load current, so both levels also meet their shares with those loads.

The measured power and static drop are given in the following table, at TT
for power. Runs bank_signoff_01 and top_signoff_01 fed each supply along the
whole of its top straps, and runs bank_signoff_02 and top_signoff_02 feed
the partition at its M6 supply pins and the top at its bumps.

=========  ===============================  ==========  ==========  ===============
Level      Power (mW)                       VDD drop    VSS drop    Run
=========  ===============================  ==========  ==========  ===============
partition  39.35                            0.167%      0.176%      bank_signoff_01
top        211.0, the four copies included  1.07%       1.26%       top_signoff_01
partition  39.31                            0.138%      0.139%      bank_signoff_02
top        210.7, the four copies included  1.42%       1.37%       top_signoff_02
=========  ===============================  ==========  ==========  ===============

The top's figure holds the four copies at their own run's power each, as
the sign-off report states. The project does not check that sum itself,
because it is the sign-off command's own arithmetic. In top_signoff_02 the
worst VDD point is a supply pin of ``u_bank1`` and the worst VSS point one
of ``u_bank2``, both at the die's outer edges, and ``VDDPLL`` drops 0.14%.
The drop of the mesh as first built was 2.20% and 2.47% from the bumps (run
top_ir_01). The SRAM powers rest on their typical-only Liberty views, so every
drop is an estimate.


----------------------------------------------------------------------------
9 Test
----------------------------------------------------------------------------

Full scan uses ASAP7's ``SDFH`` flops, which have only an inverted output.
Each partition has two chains, and the top has three in the core domain and
one in the register domain, 12 in all, with at most 1,500 flops a chain.
Chains do not cross clock domains. Clock gates are ``ICGx1_ASAP7_75t_R``
cells behind ``dnm_clock_gate``, with the test enable on ``scan_en``. The
reset synchronizers are the only registers left out of scan. At RTL freeze
the top has 4,498 registers, and its longest chain holds 1,460 flops. A
project script shifts a pattern through every chain of both routed netlists
(``make project-checks``).


----------------------------------------------------------------------------
10 Sign-off
----------------------------------------------------------------------------

The levels are ``millau_dnm`` and ``dnm_bank``, configured in
``signoff/millau_dnm.toml`` and ``signoff/dnm_bank.toml``. Their locked limits
hold the clock periods and uncertainty by mode, the top's port budgets, the
cell ceilings, the IR shares, the routing layers, the SRAM and PLL loads and
the rate goal (at most 4,000 cycles per 1,000 names). The project's own
scripts in ``checks/`` measure the rest: the partition's port budgets,
utilization, channel widths, clock skew and latency, the PLL conditions, the
SLVT share, the scan shift through every chain, the four-state reset
simulation and flat timing across both levels with extracted parasitics.

The targets and their status are given in the following table, with the run
that gave each figure. Runs bank_signoff_02 and top_signoff_02 are whole
sign-off runs of the two levels at the outline derived at RTL freeze, made by
``make signoff`` from a clean build folder, and the flat timing, PLL and
project checks ran on the layout of top_signoff_02. Release 1.1, the same
layouts through the ECO stage (section 11), gave the same figures, signed
off at both levels with the release bars, except where a row gives its own
1.1 figure.

================================  ========================  =======================================  ===============
Target                            Limit                     Measured                                 Run
================================  ========================  =======================================  ===============
setup, SS 0.63 V 100 C, OCV       0 ps slack                partition +65.6 ps, top +89.9 ps         both sign-offs
hold, SS, TT and FF               0 ps slack                partition +16.0 ps, top +17.7 ps at FF   both sign-offs
flat timing, func, SS and FF      0 ps slack                setup +65.7 ps, hold +17.5 ps            top_signoff_02
flat timing, shift, SS and FF     0 ps slack                setup +679.9 ps, hold +17.5 ps           top_signoff_02
rate                              4,000 cycles per 1,000    3,319                                    both sign-offs
die area (goal)                   25,416 and 124,746 um2    25,415 and 124,745 um2                   both sign-offs
partition utilization             52%, within 1 point       51.9%                                    bank_signoff_02
channels between partitions       10 um at most             4.7 um                                   top_signoff_02
spine density                     70% at most               67.3%, 67.4% in release 1.1              top_signoff_02
SLVT share                        25% of cells at most      7.3%                                     top_signoff_02
static IR drop                    0.5% partition, 1.5% top  0.139% partition, 1.42% top from the     both sign-offs
                                                            bumps
PLL conditions after routing      section 6.3               nearest cell 10.0 um, load 12.54 um at   top_signoff_02
                                                            14.1 ps, reference 15.1 ps (15.2 ps in
                                                            release 1.1)
partition port budgets            350 and 350 ps            all 960 ports, worst +74.2 ps, +71.2 ps  top_signoff_02
                                                            in release 1.1
scan chains                       12, 1,500 flops at most   12, longest 1,460                        top_signoff_02
lines and branches covered        90%                       top 98.6% and 96.6%                      top_signoff_02
mutants caught                    85%                       30 of 30 at both levels; control 20 of   both sign-offs,
                                                            20 partition, 18 of 20 top in 1.1        release 1.1
cells, partition                  20,000 (estimate)         8,685 synthesized, 11,182 placed         bank_signoff_02
cells, top                        17,000 (estimate)         19,948 synthesized, 24,508 placed;       top_signoff_02
                                                            19,978 and 24,520 in release 1.1
================================  ========================  =======================================  ===============

The port budget figure is the project's estimate from the placed distance
(section 7). Flat timing, which times the same ports with extracted wires,
meets in every session.

RTL freeze is declared at the netlists of runs bank_signoff_01 and
top_signoff_01. Later RTL changes need a reason from a report, a review or a
failing test. The first outline's figures are in the records of runs
bank_signoff_01 and top_signoff_01.


----------------------------------------------------------------------------
11 Engineering changes
----------------------------------------------------------------------------

Release 1.1 is made from the routed layouts of release 1.0, so that
whatever the change does not need stays as it was signed off. The base is
rebuilt from the release's commit, 9177173, by that commit's own flow:
``make release-1.0`` extracts the commit into ``build/release_1.0/src``
and runs its ``make finish views BLOCK=dnm_bank`` and
``make finish BLOCK=millau_dnm`` with 8 threads. The rebuilt DEFs equal those
of the release runs byte for byte. With ``ECO_BASE_RELEASE`` naming a
release, ``make finish`` at each level, and so ``make signoff``, takes the
final layout from the ECO stage on that release's layouts in place of the
route stage. Release 2.0 comes from the whole flow (section 12), and it is
the base of the next change, with ``ECO_BASE_RELEASE=2.0``.

The ECO stage (``flow/common/eco.tcl`` with ``flow/<block>/eco.tcl``) takes
the following steps.

====  ======================================================================
Step  Work
====  ======================================================================
1     The equivalence checker compares the released synthesis with the new
      one and lists the register inputs and outputs that differ. It names
      the fewest points that explain the first difference it finds, so
      points that it leaves unnamed are added from
      ``flow/<block>/eco_points.txt``.
2     For each such point the new synthesis' fan-in cone is copied, down to
      registers, ports and macros, and down to any net whose structure
      equals a released net that the routed netlist still carries
      (``flow/common/eco_patch.py``).
3     On the released routed database the cells are created and the changed
      pins moved to the new nets. Cells that no longer drive anything are
      swept. A swept cell of the master that a new cell needs takes its
      place where it stands, so that cell is a metal-only change. New cells
      start at the middle of the cells they connect and are legalised with
      every released cell locked.
4     Where the edits changed the block, or a mode shows a violation,
      repair_design keeps the slew and load margin on the nets that the
      edits touched, with every other net held as released, and setup and
      hold are repaired at every mode and corner below the margins. Only
      ends that miss get hold buffers.
5     The wires of every net whose pins changed are removed and the nets
      routed again, globally and in detail. Fillers are taken out only where
      a cell must be placed, and put back at the end. Extraction and the
      reports are those of the finish stage.
6     The ECO netlist is proved equal to the new synthesis. The stage fails
      otherwise.
====  ======================================================================

Timing is repaired on the released extraction for every net that keeps its
pins, and on placement estimates for the rest. The margins are those that
the route stage keeps on extracted wires, 20 ps of setup and 15 ps of hold.
Global routing aims 5 ps further at hold, for the error of its estimates,
which extracted wires do not have.

Each level's sign-off configuration compares the final layout with its
release 1.0 start (``[frozen]``). The top keeps its ports, pin shapes, pin
order, outline, placement and clock tree. The partition keeps its ports,
netlist, clock tree and logic against the released netlist. Its DEF,
netlist, SPEF, LEF and Liberty views equal the release's byte for byte, which
sign-off cannot compare, because it refuses a start layout that is the final
layout itself. Its GDS is merged again from that DEF.

----------------------------------------------------------------------------
12 Speed grade of 1.1 GHz
----------------------------------------------------------------------------

Release 2.0 is the block of release 1.1 laid out and timed again for 1.1 GHz,
for the gateway's faster pipeline. The function, the outlines of section 6.5,
the chip-facing pins and the identification register (0x444E4D02) stay as in
release 1.1. The register port only orders the PLL pins at a power-on, which
software cannot see (design review, section 8). The register's revision counts functional releases, so software
cannot tell a release 2.0 layout from a release 1.1 one, and the chip must
know which it holds (integration notes, section 10). No spare cells are
placed, because every cell serves the function. The ECO stage of section 11
places the cells that a later change needs.

12.1 Clock and divider sequence
===============================

The PLL multiplies the 100 MHz ``ref_clk`` by its divider, and the divider 11
gives core_clk, name_clk and res_clk a period of 10 ns / 11 = 0.909 ns
(section 5). Setup uncertainty stays 30 ps, with the PLL's 15 ps of jitter in
it, and hold uncertainty 10 ps. ``reg_clk``, ``ref_clk`` and the scan shift
do not change. The budgets at the block's ports are absolute and stay, so at
0.909 ns the name paths inside the top have 909 - 400 - 30 = 479 ps instead
of 570 ps, and the result paths 529 ps instead of 620 ps.

``PLL_CTRL`` keeps its power-on value 0x00000A00, a running PLL at divider
10, so every part starts at 1.0 GHz. Software raises the clock with the
accesses given in the following table, each acknowledged before the next
(interface specification, section 7.7).

====  ====================  ==============================================================
Step  Access                Effect
====  ====================  ==============================================================
1     write 0x00000A01      core reset requested, PLL reset pin asserted once the core is
                            in reset, divider field ignored because reset was 0
2     write 0x00000B01      divider 11 taken, because the PLL is held
3     write 0x00000B00      PLL reset pin released one ``reg_clk`` cycle later
4     read ``PLL_STATUS``   repeated until it reads 0x00000001. The PLL locks 32
                            ``ref_clk`` cycles after the release, and the core leaves
                            reset two core_clk edges after lock.
====  ====================  ==============================================================

The core is in reset from step 1 until lock, so the sequence has the effect
of a core reset (interface specification, section 7.3). It starts no clear
sweep, because ``core_por`` follows a power-on only, and the edge and action
memories keep their contents.

12.2 Resets at divider 11
=========================

A reset at divider 11 has the effect on the PLL given in the following
table, besides the effects of section 7.3 of the interface specification.
``PLL_CTRL`` and the PLL reset pin are reset by ``reg_por`` alone (section
5), so a reset of one domain leaves both as they are.

===============  ==============================================================  ===================
Reset            ``PLL_CTRL`` and the PLL                                        core_clk afterwards
===============  ==============================================================  ===================
core alone       unchanged, the PLL runs on at divider 11                        0.909 ns
register alone   unchanged, the PLL runs on at divider 11 and the core clock     0.909 ns
                 does not stop
both together    power-on: the PLL reset pin is asserted at the first            1.0 ns, until
                 ``reg_clk`` edge after both pins are low, and ``PLL_CTRL``      software runs the
                 returns to 0x00000A00 at the next edge, so the divider never    sequence again
                 moves while the PLL runs. The pin is held as given in
                 section 7.4, step 2, of the interface specification.
===============  ==============================================================  ===================

In a power-on the core is in reset from the moment both pins are low,
because the reset synchronizers are cleared at once (section 5).

12.3 PLL at divider 11
======================

The PLL figures that the constraints and the drop analysis use at divider 11
are given in the following table. They are the clocking team's figures for
the PLL of the 1.0 GHz block, and the clocking team is to confirm them at
divider 11. Until then every timing and drop figure of release 2.0 rests on
them.

==============  =======  ======================================================
Figure          Value    Used by
==============  =======  ======================================================
source latency  50 ps    the top's functional constraints
jitter          15 ps    the 30 ps setup uncertainty
supply current  4 mA     ``VDDPLL`` at 0.7 V, 2.8 mW in the drop analysis
==============  =======  ======================================================

12.4 Power and static drop
==========================

A macro's stated load for the static drop analysis follows its access rate,
which rises with the clock by a factor of 1.1. The loads are given in the following
table. They stand as ``macro_mw`` in the locked limits of each level, and
they replace the loads of section 8 for release 2.0.

===================  ===========  ===========  =============================
Macro                Release 1.1  Release 2.0  Reason
===================  ===========  ===========  =============================
256x128 SRAM         2.0 mW       2.2 mW       access rate 1.1 times higher
2048x39 SRAM         1.5 mW       1.65 mW      access rate 1.1 times higher
64x64 register file  1.0 mW       1.1 mW       access rate 1.1 times higher
PLL (``VDDPLL``)     2.8 mW       2.8 mW       4 mA at 0.7 V (section 12.3)
===================  ===========  ===========  =============================

The activity of the cells comes from the workload run of the testbench,
which raises the core clock to divider 11 by the sequence of interface
specification section 7.7 before it loads its table. The top's reference is
its first clock's 10 ns, and the partition's run takes the reference as
eleven times its clock's 0.909 ns, so both levels run at 0.909 ns. The
activity is counted from the run's first name (``traffic_start_ns``), which
leaves out the power-on, the divider sequence and the table load, in which
the core is idle. The four partition copies count with their own run's power
at the top. Release 2.0 counted the whole run, with the top's core clock at
1.0 ns, and read 43.14 mW and 226.8 mW (release 2.0 record).

The drops of the two levels add, so the 2% limit is shared out between them
again, from the drops that release 1.1 measured, as given in the following
table. The top's 1.42% stood close to its 1.5% share, with its worst point
at a partition's supply pins, where the partition's own drop adds to it. The
partition used 0.139% of its 0.5%. Scaled by 1.1 with the access rate,
release 1.1's drops come to about 0.153% and 1.56%, within the new shares.

=========  ==========  ============  =============  ==========  =============
Level      Share, 1.1  Measured 1.1  Scaled by 1.1  Share, 2.0  Drop at 0.7 V
=========  ==========  ============  =============  ==========  =============
partition  0.5%        0.139%        0.153%         0.3%        2.1 mV
top        1.5%        1.42%         1.56%          1.7%        11.9 mV
sum        2.0%                                     2.0%        14.0 mV
=========  ==========  ============  =============  ==========  =============

With the workload at 0.909 ns, release 2.1's sign-off runs on release 2.0's
layouts measure 0.182% in the partition and 1.600% at the top on ``VDD``,
1.782% together, against 0.163% and 1.557% in release 2.0 (record
``release_2.1``).

12.4.1 Power by group
---------------------

The power of each level is divided into groups by ``make power-groups``,
which reads the power table, the workload activity and the final netlist of
the level's sign-off run (``POWER_SIGNOFF``, by default the level's folder
under ``build/signoff``). The figures below come from release 2.1's
sign-off runs (record ``release_2.1``) at TT, and the target makes the same
tables again from a later run's output folder. A cell is classed by the
first of these rules that fits it:

- a macro type of the locked limits counts with its Liberty figure on the
  workload plus its stated load (``macro_mw``) for each instance, and a
  partition copy with the power of the partition's own sign-off run
- the clock network is every buffer, inverter and clock gate that the final
  netlist reaches from a clock source (the clock ports and the PLL's
  ``clk_out``) through such cells
- registers are the kit's flops and latches
- fill and tap cells draw nothing
- every other cell is combinational

With these rules each level's groups give the clock, sequential,
combinational and macro figures and the total of its sign-off report to
within 1 nW. With ``POWER_BEFORE`` set to an earlier run's output folder
(and ``POWER_PARTITION_BEFORE`` to its partition's, at the top), the target
measures both runs and prints the groups, units, memory clock pins, clock
power and register groups of the earlier and the later run side by side,
each run counting the partition copies at its own partition run's power.
The partition's groups are given in the following table (mW).

===============  =======  ========  =========  =======  ==================  ======
Group            Cells    Internal  Switching  Leakage  Liberty + loads     Total
===============  =======  ========  =========  =======  ==================  ======
clock network    127      0.290     0.455      0.001                        0.746
registers        2,574    0.921     0.030      0.001                        0.952
combinational    8,430    0.111     0.183      0.002                        0.296
fill and taps    299,709  0.000     0.000      0.000                        0.000
fakeram_256x128  8                                      24.732 + 8 x 2.200  42.332
total            310,848                                                    44.327
===============  =======  ========  =========  =======  ==================  ======

The top's groups are given in the following table (mW). Its four partition
copies count at the 44.327 mW of the partition's own run each, which is the
sign-off command's count for a hardened block.

=================  ======  ========  =========  =======  ==================  =======
Group              Cells   Internal  Switching  Leakage  Liberty + loads     Total
=================  ======  ========  =========  =======  ==================  =======
clock network      152     0.919     1.825      0.001                        2.744
registers          4,499   6.259     0.423      0.002                        6.683
combinational      19,516  1.081     1.989      0.029                        3.099
fill and taps      40,240  0.000     0.000      0.000                        0.000
dnm_bank           4                                     0.000 + 4 x 44.327  177.308
fakeregfile_64x64  5                                     30.309 + 5 x 1.100  35.809
fakeram7_2048x39   2                                     6.179 + 2 x 1.650   9.479
pll_1g             1                                     0.001 + 1 x 2.800   2.801
total              64,419                                                    237.924
=================  ======  ========  =========  =======  ==================  =======

Synthesis flattens the top, and only registers, macros and the cells that
the layout adds keep a name that shows their unit. The top's power by unit
is given in the following table (mW). Each unit's row holds its registers
and macros, and the synthesized gates of every unit share one row.

=====================================  ======  =====  =========  =====  ======  =======  =========
Unit                                   Cells   Clock  Registers  Logic  Macros  Total    Share (%)
=====================================  ======  =====  =========  =====  ======  =======  =========
u_bank0                                1       0.000  0.000      0.000  44.327  44.327   18.63
u_bank1                                1       0.000  0.000      0.000  44.327  44.327   18.63
u_bank2                                1       0.000  0.000      0.000  44.327  44.327   18.63
u_bank3                                1       0.000  0.000      0.000  44.327  44.327   18.63
u_sched                                1,505   0.000  1.689      0.000  35.809  37.498   15.76
u_complete                             601     0.000  0.809      0.000  9.479   10.288   4.32
u_pll                                  1       0.000  0.000      0.000  2.801   2.801    1.18
clock tree                             152     2.744  0.000      0.000  0.000   2.744    1.15
synthesized gates without a unit name  15,669  0.000  0.000      2.085  0.000   2.085    0.88
u_front                                898     0.000  1.580      0.000  0.000   1.580    0.66
u_station*                             960     0.000  1.474      0.000  0.000   1.474    0.62
u_table                                733     0.000  0.975      0.000  0.000   0.975    0.41
repair buffers                         1,240   0.000  0.000      0.595  0.000   0.595    0.25
hold buffers                           1,830   0.000  0.000      0.284  0.000   0.284    0.12
u_regs                                 202     0.000  0.148      0.000  0.000   0.148    0.06
port buffers                           353     0.000  0.000      0.133  0.000   0.133    0.06
u_resets                               14      0.000  0.008      0.000  0.000   0.008    0.00
repair gates                           17      0.000  0.000      0.002  0.000   0.002    0.00
fill and taps                          40,240  0.000  0.000      0.000  0.000   0.000    0.00
total                                  64,419                                   237.924  100.00
=====================================  ======  =====  =========  =====  ======  =======  =========

12.4.2 Clock power of the top
-----------------------------

A register is gated when a clock gate (``ICG`` cell) stands on its clock
path, as the clock network is traced from the clock sources. No register of
the top is behind a clock gate in release 2.1, so every register's clock
pin toggles in every cycle of its clock. A register's clock power is its
internal power with every pin but the clock held at its measured duty, in a
layout session on the sign-off run's layout with the workload activity at
TT. The top's clock power is that of its registers' clock pins (5.670 mW)
and of the clock network (2.744 mW), 8.415 mW of the 12.526 mW that its own
cells draw. The partition's staging registers and each channel's entry,
output, syndrome, parity, correction flag and second and third stage tag
registers are behind its 8 clock gates, and its clock power is given in the
following table.

===========================  =====  ==========  ========================
Part                         Cells  Clock (mW)  Share of clock power (%)
===========================  =====  ==========  ========================
clock buffers and inverters  119    0.741       46.5
clock gates                  8      0.005       0.3
ungated register clock pins  254    0.327       20.5
gated register clock pins    2,320  0.520       32.6
total                               1.593       100.0
===========================  =====  ==========  ========================

The gated clock of the 128 staging registers stays off from the first name
on. A register's hold fraction is the share of its clock's cycles in which
its output keeps its value,

   h = 1 - 2 r(output) / r(clock),

with both rates in transitions per second from the activity, because the
clock pin toggles twice a cycle and the output at most once. A group adds
the rates of its bits. Behind a clock gate the cycles are those of the
gated clock. A gated register whose clock stays off through the window is
counted as clock stopped, with no hold fraction, and the target fails if
its output changes all the same.

The clock power of the top's network and of its registers by hold fraction
is given in the following table. In release 2.1's run, 3,093 of the 4,499
registers hold their value in at least 90% of the workload's cycles, and
their clock pins draw 3.942 mW, 46.8% of the top's clock power.

=================  =========  ==========  ========================
Part               Registers  Clock (mW)  Share of clock power (%)
=================  =========  ==========  ========================
clock network      152 cells  2.744       32.6
hold at least 99%  2,762      3.521       41.8
hold 90% to 99%    331        0.421       5.0
hold 50% to 90%    1,370      1.684       20.0
hold under 50%     36         0.044       0.5
total                         8.415       100.0
=================  =========  ==========  ========================

The register groups of the top with the highest clock power are given in
the following table. A group is a register vector of one unit, with the
eight stations taken together.

=================================  =========  ========  ==========  ========================
Group                              Registers  Hold (%)  Clock (mW)  Share of clock power (%)
=================================  =========  ========  ==========  ========================
u_complete.queue_q                 336        99.5      0.423       5.02
u_station*.out_req_key             288        78.1      0.356       4.23
u_complete.u_results.entry_q       240        93.8      0.315       3.74
u_sched.depth_q                    192        99.4      0.252       3.00
u_front.u_split.split_prefix       180        90.7      0.233       2.77
u_front.u_queue.u_entries.entry_q  160        93.3      0.204       2.42
u_sched.lane_flight_q              154        83.4      0.197       2.35
u_front.u_window.window_q          160        72.8      0.194       2.30
u_station*.out_tbl_wdata           128        100.0     0.170       2.02
u_table.row_data                   128        100.0     0.170       2.02
u_station*.out_tbl_rdata           128        100.0     0.170       2.02
u_front.u_split.p_byte             128        74.0      0.160       1.90
u_station*.out_rsp_child           112        94.5      0.147       1.75
u_sched.req_upper_q                112        78.9      0.139       1.65
u_station*.out_rsp_rule            96         97.1      0.127       1.51
u_station*.out_req_id              72         81.2      0.090       1.07
u_table.fence_slots                64         100.0     0.085       1.01
u_sched.ready_q                    64         97.4      0.084       1.00
u_sched.free_q                     64         99.2      0.083       0.99
u_sched.active_q                   64         99.2      0.083       0.99
176 other groups                   1,629                1.987       23.61
=================================  =========  ========  ==========  ========================

These figures rest on the workload run at 0.909 ns, counted from its first
name, and they change with that run. Release 2.0's whole run at 1.0 ns,
idle phases included, gave 4,251 such registers and 64.2% (run
power_groups_01).

12.4.3 Memory clock pins
------------------------

The kit's memory views charge energy on every edge of a clock pin,
whatever the enable, so the power of a memory follows the share of core
cycles in which its clock pin is clocked,

   c = r(pin) / r(source),

with both rates in transitions per second from the activity and the source
being the clock source that the traced network reaches the pin from (the
partition's ``clk`` and the PLL's ``clk_out`` at the top). The share of
cycles in which the memory is accessed is the duty of the pin's enable
(``ce_in`` for ``clk``, ``wen_in`` for ``wclk``, ``ren_in`` for ``rclk``).
``make power-groups`` gives both for every clock pin of every memory, and
the partition's eight SRAMs come from the partition's own run. The target
fails when a memory clock pin, its enable or its clock source has no
activity, or when a memory clock pin is not reached from a clock source.

At the measured rate a partition takes about 0.3 lookups a cycle, and a
lookup reads all eight of its SRAMs, so an edge SRAM is estimated to be
accessed in about 30% of the cycles. A register file port is estimated at
30% to 90% and an action SRAM at about 15%. Release 2.1's runs give the
shares in the following table against these estimates. No memory clock is
gated in release 2.1, so every pin is clocked in 100% of the cycles. Pins
with the same figures share a row.

===========================  ====  ===========  ===========  ============
Memory                       Pin   Clocked (%)  Enabled (%)  Estimate (%)
===========================  ====  ===========  ===========  ============
``u_ram0`` to ``u_ram7``     clk   100.0        18.0         about 30
``u_act0``                   clk   100.0        25.6         about 15
``u_act1``                   clk   100.0        0.0          about 15
``u_ctx0``                   rclk  100.0        28.0         30 to 90
``u_ctx1``                   rclk  100.0        54.0         30 to 90
``u_ctx2``, ``u_ctx3``       rclk  100.0        27.0         30 to 90
``u_ctx0`` to ``u_ctx3``     wclk  100.0        27.0         30 to 90
``u_walk``                   rclk  100.0        82.0         30 to 90
``u_walk``                   wclk  100.0        82.0         30 to 90
===========================  ====  ===========  ===========  ============

The edge SRAMs are enabled in 18.0% of the partition run's cycles, below
the estimate of about 30%, and ``u_act1`` is never enabled in the window.
The power that follows from these shares rests on the kit's fake memory
views, so it is an estimate.

12.5 Results at 1.1 GHz
=======================

The targets and the results of release 2.1, on release 2.0's layouts, are
given in the following table. Every figure comes from ``make signoff`` and
``signoff run --release`` on the release commit (record ``release_2.1``),
except where the run column names another.

================================  ========================  =======================================  ===============
Target                            Limit                     Measured                                 Run
================================  ========================  =======================================  ===============
setup, SS 0.63 V 100 C, OCV       0 ps slack                partition +41.0 ps, top +52.2 ps         both sign-offs
hold, SS, TT and FF               0 ps slack                partition +15.2 ps, top +14.6 ps at FF   both sign-offs
flat timing, func, SS and FF      0 ps slack                setup +47.7 ps, hold +17.4 ps            flat timing
flat timing, shift, SS and FF     0 ps slack                setup +692.0 ps, hold +17.4 ps           flat timing
rate                              4,000 cycles per 1,000    3,319, which is 331 million names a      both sign-offs
                                                            second at 1.1 GHz
die area (goal)                   25,416 and 124,746 um2    25,415 and 124,745 um2                   both sign-offs
partition utilization             52%, within 1 point       51.96%                                   project checks
channels between partitions       10 um at most             4.7 um                                   project checks
spine density                     70% at most               66.8%                                    project checks
SLVT share                        25% of cells at most      partition 0.49%, top 9.66%               project checks
static IR drop                    0.3% partition, 1.7% top  0.182% partition, 1.600% top from the    both sign-offs
                                                            bumps
PLL conditions after routing      section 6.3               nearest cell 10.0 um, load 12.54 um at   PLL check
                                                            14.1 ps, reference 15.1 ps
partition port budgets            340 and 300 ps            all 960 ports, worst +17.6 ps            project checks
scan chains                       12, 1,500 flops at most   12, longest 1,460                        project checks
lines and branches covered        90%                       top 98.6% and 96.6%, partition 100%      both sign-offs
mutants caught                    85%                       partition 30 of 30, top 30 of 30;        both sign-offs
                                                            control 20 of 20 and 18 of 20
================================  ========================  =======================================  ===============

The top's mutant 30 (an edge bit of the eighth bucket entry in one partition
copy) is caught by the bench's ``full_buckets`` test since release 2.1. The
top's control survivors 94 and 106 are proved to change no output of the top
(design review, section 9).

----------------------------------------------------------------------------
13 Power recovery by clock gating
----------------------------------------------------------------------------

Release 3.0 is release 2.1's block at 1.1 GHz with its dynamic power cut by
clock gating. The function, the rate, the outlines and the pins seen by the
chip do not change, and ``ID`` keeps 0x444E4D02. Release 2.1 drew 44.33 mW
in the partition and 237.92 mW at the top (section 12.4.1). The kit's memory
views charge 1.345 pJ on every rising edge of every memory clock pin,
whatever the chip enable, which is 1.48 mW a pin at 1.1 GHz and 2.96 mW for
a pin's two edges a cycle as the views count them. No memory clock and no
register of the top was gated, so the memories' clock pins were the largest
share of both levels. Every memory clock pin and the top's holding register
groups are therefore put behind clock gates in the RTL. The sign-off
configuration of each level carries a goal on ``power_mw`` (32.0 mW for the
partition and 170.0 mW for the top), on the workload counted from its first
name at 0.909 ns.

13.1 Memory clock gates
=======================

Every memory wrapper gates each of its clock pins with the clock gate
wrapper ``dnm_clock_gate`` (the kit's integrated clock gate, test enable on
``scan_en``, so every gate is open in shift). The 32 edge SRAM wrappers and
the 2 action SRAM wrappers have one gate each (``u_clock_gate``), and the 5
register file wrappers have one for each port (``u_write_gate`` and
``u_read_gate``), 44 gates in all. The memory's own enable pins do not
change. Each wrapper asserts that the memory's own enable implies its
gate's enable in every cycle.

A gate's enable is the memory's own enable wherever timing allows. The top's
memory enables had 77 ps to 476 ps of setup slack at their macro pins in
release 2.1, so all 12 gates of the top take the memory's own enable. The
partition's chip enable includes ``rst_n``, whose path to ``ce_in`` was the
partition's worst setup path (+41.0 ps), so its gates leave the reset out
and open at the first edge of a core reset where a request arrives. The
enables are given in the following table. ``lookup`` is a request with
``req_op`` equal to ``OP_LOOKUP`` and ``row clear`` one with ``OP_ROW_CLEAR``.

=================================  ================================================  ========================
Gate                               Enable                                            Memory's own enable
=================================  ================================================  ========================
partition, ``u_ram(4c+i)``, for    ``lC_req_valid && (lookup ? 1 :``                 the enable AND ``rst_n``
channel c and SRAM i of 0 to 3     ``(row clear || lC_req_key[9:8] == i))``,
                                   with 4 entries a bucket ``lookup`` gives
                                   ``req_key[0] == i/2``
``u_complete.u_act0``, ``u_act1``  ``(act_req_valid && act_req_index[11] == b) ||``  equal (``ce_in``)
                                   ``(own_read && queue_head.rule[11] == b)``
``u_sched.u_walk``, write, read    ``walk_write``, ``lane_step``                     equal
``u_sched.u_ctx0`` to ``u_ctx3``,  ``ctx_we``                                        equal
write
``u_sched.u_ctx0``, ``u_ctx1``,    ``lane_step && grant_depth[2:1] == W``            equal
read (W = 0, 1)
``u_sched.u_ctx2``, ``u_ctx3``,    ``(lane_step && grant_depth[2:1] == W) ||``       equal
read (W = 2, 3)                    ``ctx_read_grant``
=================================  ================================================  ========================

The read gates of context SRAMs 2 and 3 take both of their requesters, the
lane's grant at those depths and the completion's read request
(``ctx_read_grant``), so the completion's read of the flow tag finds its
gate open at the end of a burst (DR-21). The only widening is the
partition's reset term. In the clock gate run (record ``clock_gates_01``) a
partition gate was open with no access in 1 to 3 cycles a copy, each at the
first edge of a core reset, at most 0.004% of cycles.

13.2 Register clock gates at the top
====================================

A register group of the top that held its value in at least 90% of release
2.1's workload cycles (section 12.4.2), with at least 8 bits, is put behind
an RTL instance of ``dnm_clock_gate`` with one gate for each enable. A gate's
enable is the exact complement of its group's hold condition: the load
enable OR the group's synchronous reset OR any other clear. A core reset
alone and the power-on therefore reach every gated register (DR-19). Each
register keeps its own hold logic, so a gate that opens in a cycle without
a load changes no value. Gates inferred by synthesis are not used, because
their clock nets do not exist in the RTL. The 30 gates are given in the
following table, with the groups that each clocks and the hold fraction that
release 2.1 measured.

=================================================  ========================================  =================================================================  ========
Gate                                               Groups (bits)                             Enable                                                             Hold (%)
=================================================  ========================================  =================================================================  ========
``u_complete.u_queue_gate``                        ``queue_q`` (336)                         ``complete_valid[0] || complete_valid[1]``                         99.5
``u_front.u_queue.u_entries...u_entry_gate``       ``entry_q`` (160)                         ``push || pop``                                                    93.3
``u_front.u_window.u_tag_gate``                    ``tag_q`` (32)                            ``split_valid && split_first``                                     92.3
``u_regs.u_request_gate``                          ``creq_wdata`` (32), ``creq_addr`` (16),  ``core_issue``                                                     100
                                                   ``creq_we`` (1)
``u_regs.u_response_gate``                         ``response_rdata`` (32),                  ``response_abandon || response_answer``                            100
                                                   ``response_err`` (1)
``u_sched.u_depth_gate``                           ``depth_q`` (192)                         ``walk_write``                                                     99.4
``u_sched.u_ready_gate``                           ``ready_q`` (64)                          ``!rst_n || lane_step || walk_write``                              97.4
``u_sched.u_issue_rowop_gate``                     ``issue_key_q`` (36), ``issue_op_q``,     ``lane_rowop``                                                     100
                                                   ``issue_bank_q``, ``issue_chan_q``,
                                                   ``issue_all_q`` (6)
``u_sched.u_edge_error_gate``                      ``edge_err_row_q`` (8),                   ``lookup_uncorrected[0] || lookup_uncorrected[1]``                 100
                                                   ``edge_err_bank_q``, ``edge_err_chan_q``
                                                   (3)
``u_sched.u_launch...u_entry_gate``                ``entry_q`` (64)                          ``push || pop``                                                    92.0
``u_sched.u_pick.u_above_gate``                    ``above_q`` (63)                          ``!rst_n || (advance && grant_valid)``                             92.2
``u_table.u_row_data_gate``                        ``row_data`` (128)                        ``!rst_n || row_load``                                             100
``u_table.u_fence_gate``                           ``fence_slots`` (64)                      ``!rst_n || fence_write || complete_valid[0] ||                    100
                                                                                             complete_valid[1]``
``u_table.u_action_wdata_gate``                    ``act_req_wdata`` (39)                    ``action_start``                                                   100
``u_table.u_action_request_gate``                  ``act_req_index`` (12), ``act_req_we``    ``!rst_n || action_start``                                         100
``u_table.u_rowop_key_gate``                       ``rowop_key`` (36)                        ``!rst_n || (op_state == OP_IDLE && sweep_busy) ||                 100
                                                                                             (command_start && !command_now && access_sel == SEL_ROW_CMD) ||
                                                                                             (op_state == OP_SWEEP && rowop_taken)``
``u_table.u_row_wdata_gate``                       ``tbl_wdata`` (32)                        ``op_state == OP_STAGE_WRITE``                                     100
``u_table.u_rowop_outstanding_gate``               ``rowop_outstanding`` (9)                 ``!rst_n || rowop_taken || rowop_done``                            100
``u_table.u_hash_seed_gate``                       ``hash_seed`` (16)                        ``!rst_n || write_hash_seed``                                      100
``u_table.u_edge0_lo_gate`` and the three other    ``edge0_lo`` to ``edge1_hi``              ``!rst_n || write_edge0_lo``, and so on for each word              100
edge word gates                                    (32 each)
``u_table.u_action_data_gate``                     ``action_data`` (32)                      ``!rst_n || write_action_data || action_load``                     100
``u_table.u_response_gate``                        ``cresp_rdata`` (32), ``cresp_err`` (1)   ``!rst_n || respond``                                              100
``u_table.u_names_in_gate``                        ``names_in`` (32)                         ``!rst_n || clear_names || name_accepted``                         98.3
``u_table.u_results_out_gate``                     ``results_out`` (32)                      ``!rst_n || clear_results || result_sent``                         98.3
``u_table.u_ecc_corrected_gate``                   ``ecc_corrected`` (32)                    ``!rst_n || clear_corrected || (edge_corrected != 2'd0) ||         100
                                                                                             act_corrected``
``u_table.u_ecc_uncorrected_gate``                 ``ecc_uncorrected`` (32)                  ``!rst_n || clear_uncorrected || (edge_uncorrected != 2'd0) ||     100
                                                                                             act_uncorrected``
``u_table.u_ecc_last_gate``                        ``ecc_last`` (32)                         ``!rst_n || edge_err_valid``                                       100
=================================================  ========================================  =================================================================  ========

In the register port's core side, ``response_abandon`` is
``(request_seq_seen != answer_seq) && (!core_rst_n || align_state !=
ALIGN_DONE)`` and ``response_answer`` is ``core_rst_n && align_state ==
ALIGN_DONE && core_busy && cresp_valid``. In the table controller,
``respond`` is ``!creq_valid && ((access_pending && !creq_we) || plain_write
|| command_now || (op_finish && op_respond))``. A few small groups with
exactly the same enable share a gate. The gates clock 1,736 registers of the
top's 4,499. Groups without a reset value are loaded before they are read.

The groups that held in at least 90% of cycles with at least 8 bits and
stay ungated are given in the following table.

========================================  ===========  ==========  ========================================================
Group                                     Bits         Hold (%)    Reason
========================================  ===========  ==========  ========================================================
``u_complete.u_results.entry_q``          240          93.8        result registers, from whose tree net ``res_clk`` leaves
``u_sched.free_q``, ``u_sched.active_q``  64 each      99.2        loaded from the name port's ``free_take``, among the
                                                                   registers behind ``name_clk``'s ports
``u_front.u_split.split_prefix``,         180, 36      90.7, 90.5  no load enable: loaded in every cycle
``u_front.u_split.split_position``
``u_station*.out_tbl_wdata``,             32, 32, 28,  94.5 to     no load enable: the station payload registers are loaded
``out_tbl_rdata``, ``out_rsp_child``,     24 a         100         in every cycle
``out_rsp_rule``                          station
``u_sched.first_flight_q``                49           96.1        no load enable: the in-flight pipe shifts in every cycle
``u_sched.req_op_q``                      8            100         no load enable
``u_regs.cross_wdata``, ``reg_rdata``,    32, 32, 16   100         register domain (``reg_clk``)
``cross_addr``
========================================  ===========  ==========  ========================================================

The reset synchronizers, the register domain, the PLL control and the
north-edge capture registers stay ungated by rule.

13.3 Gates in the clock tree
============================

Each memory gate takes the place of the tap buffer of section 6.3, with the
same aims: the edge SRAMs 40 ps before the partition's mean register
arrival at SS, and the top's memories at the mean arrival. The gate's clock
input leaves the register net before the tree is built and joins the built
tree afterwards. The wrapper's gate cell drove an SRAM clock pin with a
290 ps edge and took 217 ps, so the layout gives every memory gate the drive
of the tap buffer (``ICGx8DC_ASAP7_75t_L``, about 48 ps at SS into an SRAM
clock pin). In the partition all eight SRAMs' aim lay on one register leaf,
and the eight gates on it slowed that leaf's registers by enough to fail the
port skew limit on the staging registers, with a drop hot spot of 0.366% at
its buffer. The eight gates therefore hang in two groups of four on leaf
buffers of their own in the row over the SRAM band, and each leaf takes the
tree net whose measured mean SRAM arrival lies closest to the aim at both
corners. At the top each gate stands just outside its SRAM's pin edge and
takes the tree net of measured arrival closest to the aim.

The top's register gates are sinks of the register tree, and the tree
builder gives each gate's output a tree of its own. Those trees are not
balanced against the free clock, so the gated registers are clocked later
than the others. Hanging each register gate on an earlier tree net brought
its registers to the mean but loaded the root's nets so far that the free
registers came 60 ps later too, so it was not kept.

Each gate's enable is checked by the timer at the gate's clock pin, which is
earlier than the macro pin or the registers by the gate's delay. The checks
are timed at SS and FF in both modes by the sign-off runs of both levels and
by the flat timing.

13.4 Power
==========

The sign-off power figure adds each memory's stated load (section 12.4) to
its Liberty power on the workload and counts each partition copy at the top
at the partition's own figure. By the plan's estimate, with an edge SRAM
accessed in about 30% of cycles, a register file port in 30% to 90% and an
action SRAM in about 15%, the partition comes to about 27.7 mW and the top
to about 148 mW. The partition's goal of 32.0 mW holds with its SRAMs
accessed in up to 48% of cycles, and the top's 170.0 mW with every
partition at its goal.

The power of release 2.1 and release 3.0 by group, from ``make power-groups``
on each release's sign-off runs at TT, is given in the following table (mW,
record ``release_3.0``).

==========================  ===========  ===========  ===========  ===========
Group                       Partition,   Partition,   Top, 2.1     Top, 3.0
                            2.1          3.0
==========================  ===========  ===========  ===========  ===========
clock network               0.746        0.624        2.744        2.546
registers                   0.952        0.949        6.683        5.077
combinational               0.296        0.310        3.099        3.113
edge SRAMs                  42.332       22.937
partitions (4)                                        177.308      99.283
register files                                        35.809       18.300
action SRAMs                                          9.479        4.323
PLL                                                   2.801        2.801
total                       44.327       24.821       237.924      135.443
==========================  ===========  ===========  ===========  ===========

Each memory's gated clock runs in exactly the cycles of its enable: the edge
SRAMs in 18.0% of cycles (estimate about 30%), the register file ports in
27.0% to 82.0% (30% to 90%), and the action SRAMs in 25.6% and 0.0% (about
15%). At the top, 1,736 of 4,499 registers (38.6%) are gated, and the clock
power of the network and the register clock pins fell from 8.415 mW to
6.619 mW.

The memory saving rests on the kit's memory views, which charge every
rising edge of a clock pin at 1.345 pJ whatever the chip enable, so it is an
estimate. A compiled SRAM draws much less on a deselected edge, and gating
it saves the power of its clock pin and of the last clock net instead.

13.5 Results of release 3.0
===========================

Both levels give SIGNOFF PASS with the release bars, ``power_mw`` within its
goal, the frozen check against release 2.0's layouts and the testbench equal
to the locked copy (record ``release_3.0``). The figures that moved are given
in the following table. Every other target of section 12.5 holds with the
same limits.

==============================  =========================  =========================
Target                          Release 2.1                Release 3.0
==============================  =========================  =========================
power, partition and top        44.33 and 237.92 mW        24.82 and 135.44 mW
setup, func SS                  +41.0 and +52.2 ps         +49.9 and +39.8 ps
hold, FF                        +15.2 and +14.6 ps         +15.3 and +16.3 ps
flat timing, func               +47.7 and +17.4 ps         +32.5 and +18.0 ps
flat timing at 1.0 ns, func     +138.7 and +17.4 ps        +123.5 and +18.0 ps
clock gate enables, flat        none                       +37.6 ps SS, +73.3 ps FF
static drop, VDD                0.182% and 1.600%          0.204% and 1.093%
top branch coverage             96.6%                      92.2%
mutants, top                    30 of 30, control 18 of    29 of 30, control 20 of
                                20                         20
==============================  =========================  =========================

The top's surviving mutant was listed in ``tb/pending`` as a term of the
register port's response gate enable that changes no register. That reason
was wrong: the term also picks the response fields' data, and the mutant
turns an answer not yet taken at a core reset into ``reg_err``. Design
review DR-22 gives the account, and release 3.1's bench catches it.

----------------------------------------------------------------------------
14 Release 3.1
----------------------------------------------------------------------------

Release 3.1 changes the register port's realignment after a core reset.
In reset the core side now always raises its realign request, also while
it still sees the acknowledge of the last realignment, and that
acknowledge then ends the handshake for the new reset too. The register
side issues an access at least one ``reg_clk`` cycle after it drops an
acknowledge, and the core sees that drop within three core cycles, so an
access that reaches the core after it has ended the handshake on the old
acknowledge was issued after the reset. Release 3.0 instead waited in
``ALIGN_WAIT_LOW`` with the request low, and the register side issued the
next access in between (design review DR-23). ``ALIGN_WAIT_LOW`` is no
longer entered, and release 4.0 removes it (section 15). ``ID`` reads 0x444E4D03 (interface specification, section
6.2).

The change is made by the ECO stage of section 11 on release 3.0's routed
layouts. The top gains 14 cells and loses 2, and the partition is released
3.0's byte for byte. Sign-off holds the top to release 3.0's ports, pin
shapes, pin order, outline, placement and clock tree, and the partition to
its ports, netlist, clock tree and logic. The figures that moved are given
in the following table (record ``release_3.1``). Every other target of
section 12.5 holds with the same limits.

==============================  =========================  =========================
Target                          Release 3.0                Release 3.1
==============================  =========================  =========================
power, partition and top        24.82 and 135.44 mW        24.82 and 135.43 mW
static drop, VDD                0.204% and 1.093%          0.207% and 1.094%
top lines and branches          98.6% and 92.2%            99.4% and 98.3%
mutants, top                    29 of 30, control 20 of    30 of 30, control 20 of
                                20                         20
bench, all runs                 40 to 42 s                 17.4 and 18.9 s
action SRAMs clocked            25.6% and 0.0%             12.6% and 13.0%
==============================  =========================  =========================


----------------------------------------------------------------------------
15 Release 4.0
----------------------------------------------------------------------------

Release 4.0 is release 3.1's function laid out again from RTL by the
project's own flow at 0.909 ns, on release 2.0's floorplan and release 3.1's
outline and pins. ``ID`` still reads 0x444E4D03, since the function at the
ports does not change. Sign-off holds the top to release 3.1's ports, pin
shapes, pin order and outline, and the partition to its ports, pin shapes
and outline. The ECO stage of section 11 stays in the flow for the next
ECO, and ``make release-3.1`` still rebuilds release 3.1.

15.1 Register port
==================

The core side's realign state is the realign request itself, one register
bit: ``ALIGN_WAIT_HIGH`` from every core reset until the acknowledge is
seen, then ``ALIGN_DONE``. Release 3.1 could reach only these two of its
three states (design review R31-3), so the behaviour at the ports is
unchanged, and the state's coverage exclusion goes with it. The response
fields' third arm, which their clock gate rules out as it rules out the
other gated arms of section 13.2, is excluded from coverage in its place.

15.2 Clock trees and repair
===========================

The partition's RTL clock gates keep the sites that placement gave them
through the clock tree stage. The tree builder used to move each gate to
the middle of its registers, which left the staging gates up to 80 um from
their enable logic, and their enables, which start at ``rst_n`` and the
table bus ports, then failed setup by up to 57.2 ps once the tree stood.

At both levels, setup repair after the tree and at global route changes
only the cells of failing paths, and a power recovery step after the tree
gives the setup slack beyond the 20 ps margin back to leakage. The tool's
default sized every cell of the block together before routing, which left
478 SLVT cells in the partition. Release 4.0's partition has 35 (0.31%), and
its standard cells leak 3.51 uW at TT against 11.06 uW (record
``slvt_40``). The partition's pins are placed from a pin map of release
3.1's layout, as the top's north pins are, so that a new netlist does not
move them.

The top's 30 register clock gates of the RTL take ``ICGx4_ASAP7_75t_L`` in
place of the wrapper's ``ICGx1_ASAP7_75t_R``. The gated trees are still
built first and the register tree after them, with the gates among its
sinks, so that one tree balances the gated and ungated registers. The
deepest gated branch sets the latency of the whole tree, and the stronger
gate drives its registers through fewer buffers: the mean register arrival
at SS on the extracted layout is 296.6 ps against release 3.1's 304.0 ps,
and the deepest branch behind a gate 86.6 ps against 106.9 ps (record
``top_clock_40``).

15.3 The partition's reset path to the SRAM enables
===================================================

Section 9.5 of the interface specification makes a request sampled while
``rst_n`` is 0 write no SRAM, at the same edge, so ``rst_n`` enters each SRAM
chip enable and the staging gates' enables with no register between. Up to
release 3.1 its input budget was 500 ps, the largest of the partition's,
and its path to ``u_ram7``'s chip enable was the partition's worst. Release
4.0 sets the budget from the top's measured reset route (section 7), 400
ps, and the reset's paths have +62.8 ps or more. Record ``release_4.0``,
section 6, gives the paths of releases 3.1 and 4.0.

15.4 Results
============

The figures that moved are given in the following table (record
``release_4.0``). Every other target of section 12.5 holds with the same
limits.

=================================  =========================  =========================
Target                             Release 3.1                Release 4.0
=================================  =========================  =========================
power, partition and top           24.82 and 135.43 mW        24.78 and 134.83 mW
setup, partition and top           +49.9 and +39.8 ps         +58.5 and +32.0 ps
hold, partition and top            +15.3 and +16.3 ps         +15.8 and +16.8 ps
flat timing, setup and hold        +32.5 and +18.2 ps         +27.9 and +17.1 ps
flat timing at 1.0 GHz, setup      +123.5 ps                  +118.9 ps
static drop, VDD                   0.207% and 1.094%          0.240% and 1.089%
SLVT share, partition and top      4.25% and 5.96%            0.31% and 3.87%
top register arrival at SS, mean   304.0 ps                   296.6 ps
top lines and branches             99.4% and 98.28%           99.43% and 98.51%
=================================  =========================  =========================


----------------------------------------------------------------------------
16 Release 4.1
----------------------------------------------------------------------------

Release 4.1 mends the register port's wait for a PLL stop in scan capture
(section 5, design review DR-24) and reads ``ID`` 0x444E4D04. The top is laid
out again from RTL by release 4.0's flow, unchanged, and sign-off holds it
to release 4.0's ports, pin shapes, pin order and outline. The partition's
inputs do not change, so its layout, LEF and Liberty equal release 4.0's,
and sign-off holds it, as it held release 4.0's, to release 3.1's ports,
pin shapes and outline.
