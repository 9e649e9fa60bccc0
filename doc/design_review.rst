.. ----------------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ----------------------------------------------------------------------------

========================
Millau-DNM design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show, each with its
failing case. The plan was then fixed, and the design specification and the
interface specification hold the fixed design. Later work that changes the
architecture gets the same review.


----------------------------------------------------------------------------
1 First review
----------------------------------------------------------------------------

The findings of the first review are listed in the following table. Runs named
``test=NAME`` are runs of the top-level testbench, names such as
``top_clock_01`` are layout runs, and the others are sign-off checks and the
project's own checks.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ====================================
DR-01  With ``*.com`` and ``example.com``,         serious   The first step carries the label count      ``test=labels``, model self-test
       ``WWW.Example.COM`` needs the label count             and truncation flag into the walk state
       at its depth-1 response, which no step                and the in-flight pipes.
       read.
DR-02  One bucket per key: 8,193 edges in 2,048    serious   Two candidate buckets, one per channel      model load test at 8 and 4 entries,
       buckets of 8 overflow about 44 buckets                group, and the loader picks the less full.  ``test=table_update``
       for any seed.
DR-03  One issue lane at full capacity: 1,000      serious   The front end launches first steps, the     ``test=workload`` rate figure,
       four-label names took at least 4,013                  lane carries later steps and row            ``test=table_update``
       cycles, and table commits cost rate.                  operations at 0.75 of capacity.
DR-04  A node id deleted and reused mid-walk       moderate  Fence register, node ids reused only        ``test=fence``
       returns a rule the name never matched.                after a fence.
DR-05  The platform's fake RAM models OR a write   moderate  Own SRAM models that overwrite, with the    ``test=rewrite``
       into the old word, and the register file              LEF's pins.
       model has single-port pins.
DR-06  A register reset alone reloaded the PLL     serious   ``PLL_CTRL`` reset at power-on only, PLL    ``test=reg_reset``, scan shift
       control, stopping the core clock or                   pins forced by ``test_mode``.               simulation
       changing a running divider.
DR-07  A reset on a handshake cycle, or a PLL      serious   ``name_ready``, ``res_valid`` and           ``test=handshake_reset``
       stop with valid and ready high, completed             ``reg_ack`` gated by their domain's reset.
       a transfer into logic in reset.
DR-08  A core reset in mid-name: the next beat     serious   Port ``name_first``, and beats discarded    ``test=core_reset``
       was taken as a new name and matched.                  after a core reset until one has it.
DR-09  With ``res_ready`` low, table operations    moderate  Back-pressure stops lookups only, and the   ``test=backpressure``,
       hung the register port, and a late ack                crossing carries a sequence bit.            ``test=reg_reset``
       after a register reset ended the next
       access with stale data.
DR-10  ``core_clk`` never left the block, so the   serious   Forwarded clocks ``name_clk`` and           sign-off port timing, flat timing,
       400 ps and 350 ps budgets referred to no              ``res_clk``.                                every run (names driven on
       clock.                                                                                            ``name_clk``)
DR-11  The upper spine held 13,200 cells and five  moderate  PLL moved down, table and completion in     spine density check, ``top_place_02``
       register files at about 75%, the lower                the lower region, hold buffers budgeted.
       12%.
DR-12  Partition clock pins at y = 74 were 81 um   moderate  Clock root north of the PLL, pins at        clock arrival report, ``top_clock_01``
       and 134 um from the root.                             y = 79.5, all four 110.5 um away.
DR-13  230 x 118 um reached 53 to 55% after cell   moderate  Outline 230 x 124 um, derived again at      utilization check, ``bank_route_02``
       growth, above the 52% target.                         RTL freeze.
=====  ==========================================  ========  ==========================================  ====================================

The reviewers found the SEC-DED codes, the port widths, the hash split, the
SRAM count and capacities, the 9-cycle step loop, the port budgets, the
routing capacity past the PLL, the IR split and the scan chain lengths sound.


----------------------------------------------------------------------------
2 Second review
----------------------------------------------------------------------------

The plan with these fixes was reviewed again, and the cases in the following
table were found. The fixes are part of the specification.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ====================================
R2-1   A step at depth 4 or more waits for         serious   The step waits at most 2 cycles, then       ``test=backpressure``
       context SRAM 2 or 3 while completions                 takes the SRAM, and the completion read
       read them every cycle, and never issues.              waits one cycle.
R2-2   The PLL gets no reset at power-on, and a    serious   The PLL reset pin is held 16 ``reg_clk``    the PLL model's divider check (every
       divider can change while it runs.                     cycles after power-on, and the divider      run), ``test=names``
                                                             is taken only while it is held.
R2-3   A core reset during a table access hangs    serious   A core-side access ends with ``reg_err``    ``test=core_reset``
       the register port.                                    while the register side sees the core in
                                                             reset, an outstanding one too unless the
                                                             core had answered it, and the crossing
                                                             realigns by handshake after every core
                                                             reset.
R2-4   Port gating by an asynchronously asserted   moderate  Reset synchronizers that assert and         ``test=handshake_reset``
       reset falls inside the neighbours' setup              release synchronously, and port gates on
       window.                                               the synchronized reset.
R2-5   The top's IR analysis lacks the             moderate  The top's analysis counts each copy of      the sign-off command's power and IR
       partitions' loads.                                    the partition with the power of the         checks, which count each copy at its
                                                             partition's own run, which is the           own run's 39.35 mW (run
                                                             sign-off command's default for a            top_signoff_01)
                                                             hardened block.
R2-6   The edge memory powers up unwritten, so     serious   A clear sweep after power-on with           every run (random SRAM contents and
       walks read arbitrary edges.                           ``name_ready`` low, and random contents     the power-on sweep)
                                                             in the SRAM simulation models.
=====  ==========================================  ========  ==========================================  ====================================


----------------------------------------------------------------------------
3 Review of the implementation changes
----------------------------------------------------------------------------

The architecture changed during implementation: first steps can move to the
issue lane, the reset synchronizers clear at once on a power-on reset, and
``ECC_LAST`` lost its entry and row fields. The specification with these
changes was read again against the requirements, and the cases in the
following table were found. Each is settled in the specification.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Covered by
=====  ==========================================  ========  ==========================================  ====================================
R3-1   A lane step and a first step can end their  moderate  The completion queue takes two entries a    ``test=slots``, ``test=workload``
       walks in the same cycle, and the plan                 cycle in launch-lane order.                 (every result is paired by tag)
       named one completion a cycle.
R3-2   At power-on the synchronizers start in an   serious   Power-on clears the synchronizers at once   four-state reset simulation, sign-off
       arbitrary state while the core clock is               and gates ``name_ready``, ``res_valid``     gate-level simulation from all ones,
       stopped, so the first core edges could                and ``reg_ack`` directly. A reset pin must  flat timing of the clear paths
       raise ``name_ready`` or ``res_valid``.                be held for two cycles of its clock.
R3-3   An access that the core answered just       minor     The outcome is either, and every write is   ``test=core_reset`` (accepts either)
       before a core reset can still end with                idempotent, so software repeats an access
       ``reg_err``.                                          that ended with ``reg_err``.
R3-4   The walk of a name with a name error was    minor     No lookup is made. The result leaves from   ``test=names``
       not described.                                        the launch buffer with the error bit, and
                                                             the ECC counters are not touched.
R3-5   A first step moved to the lane competes     minor     The move waits for a cycle with no step at  ``test=backpressure``, ``test=slots``
       with responses for the walk-state write               the response stage, and adds no demand at
       port.                                                 the rated load.
R3-6   ``ECC_LAST`` no longer names the row and    minor     Accepted. The slot, bank and channel        ``test=ecc`` (the fields it keeps)
       entry, so software cannot rewrite the                 locate the bucket's group. Keeping the
       failing word from it alone.                           entry and row would cost about 224 flops.
R3-7   The 200-cycle acknowledge bound cannot      minor     The bound is stated at the rated clocks,    watchdog in every run
       hold when the core runs slower.                       and scales with the core period.
R3-8   A fence can wait on a name whose last beat  minor     Stated: a recorded name keeps the fence     ``test=fence`` (held walks and a
       has not arrived, and the window between               pending until its last beat and walk, and   held last beat)
       request and acknowledge was open.                     a name taken inside that window is either.
=====  ==========================================  ========  ==========================================  ====================================


----------------------------------------------------------------------------
4 Review of the floorplan at RTL freeze
----------------------------------------------------------------------------

Before the first layout at the outline derived at RTL freeze, the
requirements and the plan's floorplan at that outline were read by a reviewer
who had no part in them, who worked concrete cases through the plan and
reported only the faults that it could show. The floorplan then changed as
given in the following table, and the plan holds the changed floorplan.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ====================================
R4-1   With the PLL in the middle of the spine,    serious   The PLL stands at the foot of the spine,    spine density check, 71.5% and 67.5%
       the region above its keep-out loses a                 its keep-out partly over the notch, and     placed with the PLL in the middle
       full-width band and holds 3,559 um2 of                the spine keeps one logic region above it.  (``top_place_03``), 67.3% routed
       cells in 4,717 um2, 75% against the 70%                                                           (``top_signoff_02``)
       limit.
R4-2   The port budgets are not shown to hold:     serious   Stations held to a region beside their      port budget check, all 960 ports,
       the estimate on the first outline missed              partition's ports, and the input budget     worst +74.2 ps (``top_signoff_02``)
       them by 51.3 ps, and the shorter route                re-split to 350 ps outside with the
       regains about 4 ps.                                   derivation in plan section 7.
R4-3   The worst station-to-port distance is       moderate  Ports on the top 30 um of the inner         partition floorplan check (port span),
       100 um in a lower copy and 137 um in an               edge, and each station's region centred     port budget check (worst 72 um)
       upper one, where a station may stand                  on its partition's port span.
       anywhere in its half of the spine.
R4-4   The clock column between the action SRAM    minor     Section 6.3 rewritten: trunk buffers in     clock arrival report of the clock
       and the keep-out is 0.024 um wide, and                the channels beside the register files,     stage, four pins within 1.7 ps
       section 6.3 still gives the first                     lower leaves above the keep-out, one PLL    (``top_signoff_02``), PLL check
       outline's clock pin heights.                          place throughout.
=====  ==========================================  ========  ==========================================  ====================================

The reviewer found the port count against the span, the register file
channels and clearances, the action SRAMs' margins and pin access, the PLL's
distances and the root's, the lower region's density, the outline arithmetic
and the power figures sound. The bump positions were not in the plan, so
they were not reviewed, and the reviewer noted that the top's static drop,
measured on the first outline, had to be measured again at the new outline
(run top_signoff_02).


----------------------------------------------------------------------------
5 Findings against release 1.0
----------------------------------------------------------------------------

Five findings against the documents, records and checks of release 1.0 were
fixed in release 1.1, as given in the following table.

=====  ==========================================  ========  ==========================================  ====================================
ID     Finding                                     Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ====================================
R5-1   The plan and the integration notes gave     moderate  Plan section 8 and the integration notes    figures from the power reports of
       each 256x128 SRAM 2.0 mW, where the                   give what the analysis counted per macro    the release 1.0 runs
       analysis counts 4.80 mW, its Liberty                  kind at both levels, and that the drop is
       power and the stated load together.                   pessimistic by the Liberty share.
R5-2   The partition's input port floor in the     moderate  The configuration gives 0.35 ns, so a       sign-off timing check (sdc) fails on
       sign-off configuration was 0.3 ns against             constraint that drops back fails.           a copy of the constraints at 300 ps
       the 350 ps budget of plan section 7.                                                              (``eco_01``)
R5-3   The release records gave no worst path.     minor     Each release record gives the worst setup   release records 1.0 and 1.1
                                                             path at SS and hold path at FF, per level
                                                             and flat, with its make-up.
R5-4   The record of ``bank_place_03`` said the    minor     The record says what the routed picture     cell count of the column in the
       logic spreads down the column beside the              shows, with the column's cells counted on   routed DEF
       last SRAM, which the picture shows empty.             the routed DEF.
R5-5   The routed utilization check held 52%       moderate  The routed check holds the floorplan        project check, failed on three
       only as a ceiling, so a routed layout at              check's band, 52% within 1 point, read      spoiled copies (47.79%, 48.17%,
       40% passed.                                           from the same place.                        53.27%) (``eco_01``)
=====  ==========================================  ========  ==========================================  ====================================


----------------------------------------------------------------------------
6 Tests where requests meet
----------------------------------------------------------------------------

Four tests were added for the rows of interface specification section 8 that
had no test making the two requests meet: ``sweep_ops``, ``seed_walks``,
``sweep_names`` and ``rowop_first``. Each was seen to fail on a copy of the
design with the fault that it aims at, and each passes on the design. They
found no fault, so release 1.1 changes no RTL for them.

The top's control mutant 106 still survives, although ``rowop_first`` makes
row operations and first steps meet in one partition (98 names took one
cycle longer). The original and the mutated design were run side by side
over every bench run with their outputs compared at each clock, and no
output differed. The mutant gives a row operation of partition 0 the id of
the last lane step, not bit 0 of its id as first read, and section 9 gives
the proof that no output of the top can differ.


----------------------------------------------------------------------------
7 Review of the speed grade
----------------------------------------------------------------------------

The plan of the 1.1 GHz speed grade of release 2.0 was reviewed before any
layout work for it, and the cases in the following table were found. The
fixes are part of the design specification, section 12, and the integration
notes, section 10. The last column names the test or run that is to cover
each case.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Test or run
=====  ==========================================  ========  ==========================================  ====================================
DR-14  With a register stage added on the          serious   The stage is an RTL change at both levels,  the first placed runs at 0.909 ns,
       partition's request side, a step issued in            not a layout option. One bank latency       record ``grade_place_01``: both
       cycle 0 returns in cycle 9, while the                 parameter sets the partition's stage and    paths at the SRAM close by the SRAM
       top's in-flight pipe still delivers its               the top's in-flight pipes, response stage,  clock taps and the re-split budgets,
       depth, label count and truncation flag in             completion queue threshold and table        so the stage is not taken and the
       cycle 8. With back-to-back issues one                 controller waits. Physical fixes come       partition's RTL is unchanged
       slot's response then meets the next slot's            first, and the stage is decided at the
       last-label flag and completes early with a            first placed runs, before closure, with
       shorter match. The slot is also marked                its own review and a new RTL freeze.
       ready a cycle before its walk state is
       written, and the completion queue's
       headroom is two entries short.
DR-15  At divider 11 a reset of both domains       serious   The RTL asserted the PLL reset pin at the   the speed-grade runs
       together returns ``PLL_CTRL`` to divider              same ``reg_clk`` edge that reset            ``speed_divider``,
       10. If the PLL reset pin were not held,               ``PLL_CTRL``, so at divider 11 the divider  ``speed_core_reset``,
       the divider would change while the PLL                and the pin moved together. The divider     ``speed_register_reset`` and
       runs, and so would a single write that                now takes its reset value one edge after    ``speed_both_resets`` (record
       sets a new divider with reset 0.                      the pin is asserted (section 8). The pin    ``speed_grade_01``), whose
                                                             is held for 16 ``reg_clk`` cycles after     divider check fails on the
                                                             the reset, and a div field is taken only    register port of release 1.1,
                                                             while the PLL is held. The design           and the bench's ``speed_divider``
                                                             specification, section 12.2, states that    and ``speed_both_resets`` on the
                                                             the block then runs at 1.0 GHz until        RTL and both levels' netlists
                                                             software raises it again.                   (record ``bench_21``)
DR-16  The testbench powers up at divider 10, so   moderate  The activity comes from a workload run at   the workload at divider 11 at both
       the workload's activity is taken with a               0.909 ns where that needs no change to the  levels, counted from its first name
       1.0 ns core clock. The cells' power at                testbench. Otherwise the power and drop     (record ``bench_21``). Release 2.0's
       0.909 ns then reads about 9% low, while               records say by how much the cells' share    power and drop figures were taken
       the SRAM loads are scaled by hand.                    is low.                                     before it, the top's at 1.0 ns with
                                                                                                         its own cells 0.9 mW low (record
                                                                                                         ``release_2.0``)
DR-17  Release 1.1 and release 2.0 fit the same    moderate  No register change, because the function    integration notes, section 10, and
       chip floorplan and both read ``ID`` =                 and the testbench are held for the speed    the open items of the README
       0x444E4D02, so software cannot tell which             grade. The integration notes state that
       layout it drives. A release 1.1 layout                the speed grade cannot be read from the
       raised to divider 11 fails setup at SS, by            block and that the chip must know which
       about 25 ps in the partition.                         layout release it holds. A readable grade
                                                             field is left to the next functional
                                                             release.
DR-18  Spare flops with tied inputs would be       moderate  No spare cells. The ECO stage places the    none needed
       registers outside every scan chain,                   cells that a later change needs.
       against the scan rule and the requirement
       that every cell serves the function, and
       would count against the cell ceiling.
=====  ==========================================  ========  ==========================================  ====================================

The review found the following sound: 100 MHz times 11 gives 0.909 ns, the
name path keeps 479 ps and the result path 529 ps inside the top, the
partition's two paths at the SRAM lack about 60 ps together, the drops of
release 1.1 scale to 0.153% against 0.3% and 1.56% against 1.7%, the
outline, notch and channel figures hold, the step loop with the fallback
stage takes 10 of the 12 cycles allowed, scan shift, ``reg_clk`` and
``ref_clk`` do not change, and a reset of one domain alone during or after
the divider sequence leaves the PLL as it is.

----------------------------------------------------------------------------
8 Review of the register port change
----------------------------------------------------------------------------

The order of the PLL reset pin and the divider at a power-on (finding DR-15)
changed the register port, and that change was reviewed on its own by
working each reset case through it edge by edge in simulation. The cases in
the following table were found. R8-4 and R8-5 lie in the design of release
1.1 and were found through the cases of the change.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Test or run
=====  ==========================================  ========  ==========================================  ====================================
R8-1   The power-on reset is asserted at any time  low       The divider and bypass follow a registered  the reset hazard runs
       against ``reg_clk``. Where it reaches the             copy of the power-on reset, and only once   ``power_on_phases`` and
       divider in time at the edge after a                   the PLL reset pin is asserted, so they      ``power_on_after_release`` (record
       release write but the PLL reset pin's flop            never move in an edge where the pin can     ``reset_hazards_01``), which check
       misses it, the pin falls while the divider            fall.                                       the edge order at ten phases each
       goes from 11 to 10.
R8-2   In scan capture a power-on that spans one   low       None. The interface specification,          none
       ``reg_clk`` edge leaves the divider that              section 7.2, asks for two cycles of each
       was shifted in, where the pin flop was                reset, and the divider then takes 10.
       shifted to 0.
R8-3   At divider 11 in bypass, a power-on         low       The bypass takes its reset value with the   ``speed_both_resets``
       cleared the bypass at the edge that raises            divider, one edge after the pin rises.
       the PLL reset pin.
R8-4   When ``reg_rst_n`` rises last, the          moderate  An access also waits for the power-on       the reset hazard run
       register-domain synchronizer can release              reset to end (interface specification,      ``register_release_last`` (record
       one edge before the power-on synchronizer.            section 7.4).                               ``reset_hazards_01``), with the
       A ``PLL_CTRL`` write taken then is                                                                power-on synchronizer forced one
       ignored, and its access waits for an                                                              edge late
       acknowledge that never comes.
R8-5   Scan capture left under a core reset        moderate  Scan capture is left under a power-on       the reset hazard run
       keeps the ``PLL_CTRL`` value shifted in,              (interface specification, section 7.5).     ``scan_exit_power_on`` (record
       so the PLL can start at any divider once                                                          ``reset_hazards_01``), and
       ``test_mode`` falls.                                                                              ``scan_exit_core_reset`` for the
                                                                                                         case itself, as information
=====  ==========================================  ========  ==========================================  ====================================

The held testbench, the four-state reset check and the four speed grade runs
pass on the changed register port. The review did not run the synthesized
or routed netlist, and measured no timing of the power-on reset's paths.
The reset hazard runs were added later and pass on it too. Each fails on
release 1.1's register port, except ``scan_exit_power_on``, because the fix
of R8-5 lies in the interface specification alone.


----------------------------------------------------------------------------
9 Control mutants 94 and 106
----------------------------------------------------------------------------

The top's control mutants 94 and 106 survive every release's mutant check,
and no bench run can catch them, because neither changes a value that the
design uses. Each was proved to change no output of the top by a sequential
equivalence proof of the RTL against the mutated RTL from an all-zero start,
in a scope that holds every reader of the changed register. The rows are
given in the following table.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Test or run
=====  ==========================================  ========  ==========================================  ====================================
R9-1   Mutant 94 loads ``act_req_wdata`` in every  none      None needed. The write in the cycle after   ``make mutant-proofs``, case
       cycle except the start of an action                   the start carries the word encoded one      ``mutant_94``, equal in 21 s; the
       command.                                              cycle earlier from the same held request.   raw select inverted is not equal
                                                             Proved equal at every output of the core    (record ``mutants_94_106``)
                                                             side of ``u_regs``, ``u_table`` and
                                                             ``u_complete``, with the action SRAMs'
                                                             write data compared only in cycles that
                                                             write them.
R9-2   Mutant 106 gives a row operation of         none      None needed. The id returns only in         ``make mutant-proofs``, case
       partition 0 the id of the last lane step              responses that end no walk, and reaches     ``mutant_106``, equal in 54 s; a lane
       in place of 0.                                        ``complete_slot`` only in lanes that are    step's depth bit inverted is not
                                                             not valid. Proved equal at every output     equal (record ``mutants_94_106``)
                                                             of the scheduler, stations and
                                                             partitions, with ``complete_slot``
                                                             compared only while ``complete_valid`` is
                                                             set. Case ``readers_106`` proves that the
                                                             table controller and the completion unit
                                                             read it only then.
=====  ==========================================  ========  ==========================================  ====================================

The sign-off command counted both as survivors up to release 2.1, since its
draw and bench list are fixed. Release 3.0's RTL gives another draw, in
which the top's control mutants are all caught. Its clock gates also change
mutant 94: ``act_req_wdata`` now stands behind its own gate, the mutant never
loads it, and the bench's workload and ``table_update`` runs fail on it, so
its proof reports it not equal and is left out of ``make mutant-proofs``.
The proofs of mutant 106 and of its readers still run in CI.

----------------------------------------------------------------------------
10 Review of the power recovery
----------------------------------------------------------------------------

The plan of release 3.0's clock gating was reviewed before any design work
for it, and the cases in the following table were found. The fixes are part
of the design specification, section 13. The last column names the test or
run that covers each case.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Test or run
=====  ==========================================  ========  ==========================================  ====================================
DR-19  A top register group with a synchronous     serious   A gate's enable is the exact complement of  ``make gated-reset``: a core reset
       reset, gated on its load enable alone,                its group's hold condition, the load        alone while idle with the fence
       takes no clock edge during a core reset.              enable OR the synchronous reset OR any      pending on 24 slots and the counters
       The table controller's 64-bit fence mask              other clear. Each register keeps its own    non-zero, all 24 gated groups with a
       keeps the busy slots of the names that the            hold logic.                                 reset value probed at it and read
       reset dropped, so the fence status reads                                                          through the port; fails on a copy
       busy for good, and the counters keep their                                                        without a reset term.
       counts. At power-on a gated group whose                                                           ``make check-xprop``: no such group
       load enable stays low keeps an unknown                                                            unknown after power-on and a clean
       value.                                                                                            edge at each of their 19 gates in
                                                                                                         reset; fails on the same copy.
                                                                                                         ``make speed-grade``: the divider
                                                                                                         sequence and each reset (record
                                                                                                         ``clock_gates_02``)
DR-20  The plan took an edge SRAM's access rate    moderate  Estimates restated at 30%. ``power_mw``     sign-off ``power_mw`` goals at both
       as 15%, but a lookup reads both channels,             adds each memory's stated load to its       levels, and ``make power-groups``
       so all eight SRAMs are accessed in about              Liberty power. Goals of 32 mW (holds up to  with each memory clock pin's measured
       30% of cycles. The partition then comes to            48% access) and 170 mW (holds with every    share of cycles clocked against the
       about 27.7 mW and the top to about 148 mW,            partition at its goal).                     estimate (record ``release_3.0``)
       and a 30 mW goal would hold only up to 40%
       access. The top's memories were listed
       without their stated loads.
DR-21  A widened register file gate enable taken   moderate  A widened enable is the OR of an early      ``make clock-gates``: each of the 44
       from the lane's valid bit misses the                  signal from every requester of its port,    memory and 30 register gates against
       completion's reads of context SRAMs 2 and             and each gate's enable is stated as a       its stated enable in both directions,
       3, so the result leaves with the previous             formula. The gate run checks each gate in   with each gate's share open without
       name's flow tag. The same widening opens              both directions and reports the share of    an access; fails on a gate held open
       the gates of context SRAMs 1 to 3 on a                cycles open without an access. The top's    and on context SRAM 2's read gate
       depth-1 step, and the partition's gates,              gates take the memories' own enables, so    without the completion's read
       whose enable leaves out ``rst_n``, are                only the partition's are widened.           (records ``clock_gates_01`` and
       open at the first edge of a core reset, so                                                        ``clock_gates_02``). The wrapper
       a run that requires every gate closed in                                                          assertion that a memory's enable
       idle cycles fails a design that follows                                                           implies its gate's.
       the rule.
=====  ==========================================  ========  ==========================================  ====================================

The review also proposed that ``power_mw`` count each memory once, by its
Liberty view. That figure is the sign-off command's, which adds the stated
loads, so it stays, and the specification says how it is made. The review
found the following sound: the gate count, 2.96 mW a clock pin and the
Liberty totals, the top's memory saving, leaving ``rst_n`` out of the
partition's gate enables, the ungated forwarded-clock registers, shift on
the unchanged chains, the ports, outlines, utilization, static drop and the
PLL's one load.

----------------------------------------------------------------------------
11 Findings of release 3.1
----------------------------------------------------------------------------

Release 3.1's tests of a core reset around a core-side access found a fault
in the register port and showed that release 3.0's account of the top's
surviving mutant 6 was wrong. Both are given in the following table, with
the fix and the run that covers each.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Test or run
=====  ==========================================  ========  ==========================================  ====================================
DR-22  Release 3.0 listed the top's mutant 6       moderate  The mutant changes registers. It sets       ``test=core_reset_access`` in the
       (``request_seq_seen`` stuck at 0 in                   ``response_abandon``, which also picks the  ``backpressure`` run fails on the
       ``response_abandon``) in ``tb/pending``               response fields' data. With a read          mutant with 6 errors, all where the
       with the reason that it only opens the                outstanding it abandons one core cycle      access sets the sequence bits to 1,
       response gate wider, and that a gate                  late, still before the register side        and passes on the RTL. The sign-off
       opened wider changes no register.                     samples, so the ports agree. With the       command's mutant check catches it
                                                             answer given and not yet taken, and both    (record ``release_3.1``)
                                                             sequence bits at 1, it turns the answer
                                                             into ``reg_err``. Section 7.3 of the
                                                             interface specification allowed that for
                                                             an answer given "in the few cycles before
                                                             the reset". It now bounds that window to
                                                             one ``reg_clk`` cycle, which the design
                                                             meets and the mutant does not.
DR-23  A core reset of 2 to 8 core cycles, too     moderate  The core raises its realign request in      ``test=reset_in_realign`` in the
       short for ``PLL_STATUS[1]`` to show, that             every core reset, also while the old        ``handshake_reset`` run: 48 cases,
       comes while the core still sees the last              acknowledge stands, and that acknowledge    18 failed on release 3.0's RTL and
       realignment's acknowledge. The core waited            then serves the new reset. ``ID`` reads     none on release 3.1's
       in ``ALIGN_WAIT_LOW`` for it to fall, the             0x444E4D03. Made by the ECO stage on
       register side found the crossing ready in             release 3.0's layouts (record ``eco_02``).
       between and issued the next access, and
       the core refused it with ``reg_err``
       although ``PLL_STATUS[1]`` had read 0.
=====  ==========================================  ========  ==========================================  ====================================

The change of DR-23 was reviewed by a reviewer who had no part in it,
against sections 7.2 and 7.3 of the interface specification, with the
register port's handshake worked through short and long core resets,
resets in and after the handshake, the core on ``ref_clk`` in bypass and in
scan capture, power-on and the answered access, and with the ECO's cells,
log and equivalence checks read. The findings are given in the following
table.

=====  ==========================================  ========  ==========================================  ====================================
ID     Failing case                                Severity  Fix or reason                               Test or run
=====  ==========================================  ========  ==========================================  ====================================
R31-1  A core-side write raised in the cycle       moderate  No RTL change, since the register side      ``test=realign_held`` in the
       after PLL_STATUS[1] reads 0, while the                cannot tell a raise before a reset it       ``names`` run: every write ends
       register side still holds it for the                  never saw from one after it. Section 7.3    normally and done, or with
       realign handshake, meets a second core                now defines an outstanding access as one    ``reg_err`` and not done; fails on a
       reset of 2 or 4 core cycles 1.37 to 9.37              handed to the core, and takes one held for  copy whose core takes requests while
       ns after the raise. In 10 of 64 cases it              the handshake as a new access, which may    it realigns
       ends normally and is done after the reset,            then end either way.
       where release 3.0's RTL gave reg_err.
       Section 7.3 counted such a write as in
       progress at the reset and also promised
       the next access after PLL_STATUS[1] reads
       0.
R31-2  Section 7.2 said that a core reset of any   minor     Section 7.2 says that the register port     ``test=reset_in_realign``,
       length is seen by the register port. A                stays aligned through a core reset of any   ``test=realign_held``
       reset in the tail of a realignment now                length.
       leaves no trace on the register side.
R31-3  ``ALIGN_WAIT_LOW`` can no longer be         minor     Left in release 3.1, whose layout is        sign-off coverage (record
       reached, and its logic stays in the                   release 3.0's. Its arms are excluded from   ``coverage_31``)
       layout.                                               coverage with the proof, and a later RTL
                                                             release can remove the state.
R31-4  The ECO's repair buffered                   moderate  The ECO's slew and capacitance repair now   sign-off electrical and frozen
       ``u_bank3/scan_out[0]``, a net that the               changes only the nets of the functional     checks (record ``eco_02``)
       change does not touch, and the buffer's               edits. It then adds no buffer.
       place left the net 3.6 ps slower at SS
       than released.
R31-5  The patch rebuilds the core reset           minor     Proved equal by the stage and by sign-off.  ECO equivalence, also with
       condition from the new synthesis: a copy              Taking the released reset net needs the     ``test_mode`` free; sign-off equiv
       of the reset wrapper's bypass gate and two            patch to match nets across a restructured   and crossings
       inverters in series that drive one pin,               cone, which it does not do, so the cells
       five of its cells SLVT.                               stay.
R31-6  The stage's change list counts the reused   minor     The record gives 14 cells added and 1       record ``eco_02``
       cell among the added ones.                            reused, from the stage's log.
=====  ==========================================  ========  ==========================================  ====================================

The review found the following sound: the change at 1.0 and 1.1 GHz, since
the register side issues an access at least one ``reg_clk`` cycle after it
drops the acknowledge and the core sees that drop within three core cycles,
the power-on, the core on ``ref_clk`` in bypass (test ``realign_slow``, in
the ``handshake_reset`` run, fails 4 of its 40 second-reset cases on release
3.0's register port), and the ECO's timing. It did not check the gate-level
bench on the ECO netlist, resets from lock loss or a PLL stop request in the
tail, a register reset in the tail, or other seeds.


----------------------------------------------------------------------------
12 Review of release 4.0
----------------------------------------------------------------------------

Release 4.0 lays release 3.1's function out again from RTL (design
specification, section 15). Two findings of release 3.1 close with it. They
are given in the following table.

=====  ==========================================  ==========================================  ====================================
ID     Finding of release 3.1                      Closed by                                   Test or run
=====  ==========================================  ==========================================  ====================================
R31-3  ``ALIGN_WAIT_LOW`` can no longer be         The state and its arms are removed, with    the bench's register port tests
       reached, and its logic stays in the         its coverage exclusion. The realign state   (``core_reset_access``,
       layout.                                     is the request bit alone.                   ``reset_in_realign``,
                                                                                               ``realign_held``,
                                                                                               ``realign_slow``), unchanged, and
                                                                                               sign-off equiv and coverage
R31-5  The ECO copied the core reset condition     Release 4.0 has no ECO: both levels come    sign-off equiv and crossings
       in six cells, five of them SLVT.            from synthesis of the RTL.
=====  ==========================================  ==========================================  ====================================

The RTL change and the flow changes of release 4.0 were reviewed by a
reviewer who had no part in them, against the built layouts of both levels
and release 3.1's. The review ran the register port of release 3.1 and of
release 4.0 side by side in simulation from the same inputs, with power-ons,
core resets of 1 to 8 cycles and longer, register resets, scan capture with
shift pulses and the core on a 1 ns and a 10 ns clock, on four seeds, each
of 204,000 to 479,000 compared cycles, with no difference; a faulty copy
gave 22,095. It also reran the partition's clock tree stage in four variants
(gates kept or moved, with and without the power recovery) and read both
levels' clock gates, slews, power and reset arrivals. The findings are given
in the following table, with the fix or the reason and the run that covers
each.

======  ==========================================  ========  ==========================================  ====================================
ID      Finding                                     Severity  Fix or reason                               Test or run
======  ==========================================  ========  ==========================================  ====================================
R40-1   The partition's power recovery after the    moderate  The recovery rebuilds no logic. It may      the partition's clock tree stage
        tree resized 3,362 cells, took out 330                still replace buffers, since with           (record ``slvt_40``), sign-off
        buffers, put in 354 and rebuilt 23 cones,             buffers held it left 311 SLVT cells         electrical (a buffer at each
        with no guard on the port buffers. The                against 111, and the stage fails if it      port) and structure
        repair of failing paths before it changed             leaves fewer port buffers than it found
        no cell, so the commit's count of 31                  (seen to fail on a copy that takes one
        resized cells was not this run's.                     out). Record ``slvt_40`` gives release
                                                              4.0's own counts.
R40-2   At the top the recovery was taken back      minor     Release 4.0's top has 940 SLVT cells        record ``release_4.0``
        whole, and the reviewed top had 7.7% SLVT             (3.87%), and its standard cells leak
        (1,907) against release 3.1's 6.0%, and               20.79 uW at TT against 29.89 uW. Its SLVT
        12% more standard cell leakage.                       cells come from placement, as the
                                                              partition's did.
R40-3   The partition's reset budget of 500 ps      moderate  The budget is 400 ps, set from the top's    flat timing, sign-off of both
        had no derivation. The top's reset                    worst reset route, which came to 380 ps     levels (record ``release_4.0``)
        reached the partition pins at most 380 ps             after the partition's mean register
        after the partition's mean register                   arrival in release 3.1 and 329 ps in
        arrival in release 3.1, and every                     release 4.0, in the constraints, the
        picosecond of the rest came off the                   sign-off configuration and the design
        reset's paths to the SRAM enables and                 specification, section 7. The minimum
        the staging gate enables.                             stays 0, since the top does not bound
                                                              the reset's earliest arrival.
R40-4   The account of the reset's path to          minor     Record ``release_4.0``, section 6, gives    record ``release_4.0``
        ``ce_in`` counted the SRAM clock's lead               the paths of releases 3.1 and 4.0 as
        as 40 ps; after routing it was 52 to 74               measured, with the staging gate enables.
        ps, and the worst reset path now ended at             No own branch was given to the enables'
        a staging gate enable, which the account              AND gates, since the paths meet with
        left out.                                             +62.8 ps or more with the budget changed.   
R40-5   The loop that keeps the partition's gates   minor     The comment names every RTL gate; all       sign-off clocks and electrical
        in place fixes all eight RTL gates, where             stay in place, since their clock slews
        its comment named the staging gates.                  are 27 ps or less and no slew or load
                                                              limit fails.
R40-6   ``make clock-arrivals`` counted scan and    minor     Only registers on data port paths count;    ``make clock-arrivals`` on both
        reset synchronizer registers among the                the top's range is -6.3 to +13.6 ps         releases (record ``top_clock_40``)
        port registers, and the top's -16.9 ps                about its mean.
        came from one of them.
R40-7   The tool layer's table of steps had no      minor     Added.                                      reading
        row for ``make clock-arrivals``.
R40-8   Release 4.0's decisions had no record, and  minor     Records ``slvt_40``, ``top_clock_40`` and   reading
        the README and R31-3 still said                       ``release_4.0``, this section and the
        ``ALIGN_WAIT_LOW`` stays.                             README.
R40-9   Nothing showed the top's final layout       moderate  Sign-off's equiv, rtl, crossings,           sign-off of both levels (record
        equal to the RTL after the gate cell                  coverage and mutant checks pass on          ``release_4.0``)
        swap and the RTL change; the reviewer's               release 4.0's layouts. The project's own
        own equivalence run of the top's final                equivalence run on the top's final
        netlist ended without an answer.                      netlist was not repeated.
R40-10  The claim that the depth behind the         moderate  Record ``top_clock_40`` states it as        record ``top_clock_40``
        deepest gates holds the mean rested on                measured on two placements, with the
        changes to all 30 gates at once; splitting            options that were not tried.
        or hanging the deepest groups alone was
        not tried.
R40-11  In four-state simulation before any core    none      Power-on is a core reset, and the           ``make check-xprop``
        reset, release 3.1's state machine went               four-state check passes. Leaving scan
        to ``ALIGN_DONE`` on an unknown state and             goes through a core reset.
        release 4.0's holds it unknown until the
        reset.
======  ==========================================  ========  ==========================================  ====================================

The review found the following sound: the register port's behaviour at
every port in every state release 3.1 can reach, the crossing as one
register bit, the top's gate enables with the new cell (setup +97.6 ps and
hold +74.3 ps or more at SS and FF), the partition's gates kept in place
(moved to their registers, ``g_staging[0]``'s enable failed by 44.0 ps), the
partition's standard cell leakage, flat timing, and the clock arrival check,
which fails on a missing layout. It did not check any sign-off run, the
top's flow stages, the scan enable's timing at each gate in shift, or the
gate-level runs.


----------------------------------------------------------------------------
13 Findings of release 4.1
----------------------------------------------------------------------------

A ``PLL_CTRL`` write with reset = 1 in scan capture hung the register port
in every release up to 4.0. The fault is given in the following table, with
its fix and the run that covers it.

======  ==========================================  ========  ==========================================  ====================================
ID      Failing case                                Severity  Fix or reason                               Test or run
======  ==========================================  ========  ==========================================  ====================================
DR-24   In scan capture (``test_mode`` 1,           moderate  In test mode the PLL control takes the      the reset hazard run
        ``scan_en`` 0) a ``PLL_CTRL`` write with              stop as done at once, since ``test_mode``   ``capture_pll_stop``, which fails on
        reset = 1 was never acknowledged. The port            already holds the PLL in reset. The write   release 4.0's RTL and on the faulty
        waited for the PLL control to reach                   is acknowledged three ``reg_clk`` cycles    copy of ``make reset-hazards-fault``
        ``PLL_HELD``, which it did only once the              after it starts, the core keeps running     with both writes unanswered after
        core was seen in reset, and in test mode              and ``PLL_STATUS[1]`` reads 0. No other     2,000 ``reg_clk`` cycles (record
        the core reset ignores the stop request. A            wait of the port on a core reset can be     ``release_4.1``)
        register reset freed the port until the               prevented by ``test_mode``. ``ID`` reads
        next such write.                                      0x444E4D04.
======  ==========================================  ========  ==========================================  ====================================

The change of DR-24 was reviewed by a reviewer who had no part in it,
against sections 6.1, 6.2 and 7.2 to 7.7 of the interface specification and
section 5 of the design specification. The review worked through the RTL
cycle by cycle and ran its own cases in simulation with and without the
mend: the capture power-on with the writes of DR-24, capture left under a
power-on and without one, ``test_mode`` rising or falling while a stop is
pending, every other wait of the register port, the new path from
``test_mode`` under the case analysis of both modes, the stop request's
crossing, and scan shift. The findings are given in the following table.

======  ==========================================  ========  ==========================================  ====================================
ID      Finding                                     Severity  Fix or reason                               Test or run
======  ==========================================  ========  ==========================================  ====================================
R41-1   With the mend taken out, every bench run    moderate  The reset hazard run ``capture_pll_stop``   ``make reset-hazards`` and ``make
        and every reset hazard run still passed,              was added. It fails without the mend.       reset-hazards-fault``
        so no test held it.
R41-2   Section 7.6 of the interface specification  minor     Section 7.6 gives that sequence for         reading
        said without qualification that a write               mission mode and says that in scan capture
        with reset = 1 waits until the core is in             the write is acknowledged without waiting.
        reset.
R41-3   Capture left without a power-on after a     none      None. Section 7.5 of the interface          the reset hazard run
        write with reset = 1 leaves ``PLL_HELD``              specification requires capture to be left   ``scan_exit_power_on`` for the
        standing with ``test_mode`` at 0. With                under a power-on, which starts the PLL at   allowed exit
        bypass at 0 the core clock stops before               divider 10. ``PLL_HELD`` shifted in gives
        the core enters reset, and the next                   the same state (R8-5).
        core-side access waits in
        ``PORT_CORE_WAIT``.
R41-4   A write with reset = 1 taken at the         minor     Open. Release 4.1 changes only DR-24 in     none in the project; seen in the
        ``reg_clk`` edge at which the power-on                the RTL. The divider does not move in that  review's own simulation
        hold of the PLL reset pin ends releases               cycle and the PLL does not lock. A mend
        the pin for one ``reg_clk`` cycle before              keeps the pin asserted through
        ``PLL_HELD`` asserts it again, while                  ``PLL_STOPPING`` once it is asserted.
        ``PLL_CTRL`` reads reset = 1. The pin
        register follows the hold count and
        ``PLL_HELD`` only. Release 4.0 does the
        same.
R41-5   In capture the term ``core_in_reset ||      none      None. The project has no stuck-at coverage  none
        test_mode`` masks ``core_in_reset`` at the            target, and every core reset in mission
        PLL control, so scan capture cannot test a            mode uses the input.
        stuck-at fault on it.
======  ==========================================  ========  ==========================================  ====================================

The review found the following sound: every access of the capture sequence
acknowledged without ``reg_err``, the divider field as section 7.6 gives
it, the exit under a power-on, the realign handshake and the core-side
accesses in capture, the constraints and crossings of both modes, and scan
shift. It ran no sign-off check.
