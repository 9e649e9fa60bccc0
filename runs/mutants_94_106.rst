===============================================
Mutants 94 and 106: proofs that no output moves
===============================================

1. Survivors
============

The sign-off command's mutant check at the top (``signoff run
signoff/millau_dnm.toml --only mutants``, 311 s at 4 cores) passed with three
survivors. Mutant 30 is the subject of record ``mutant_30``. The two control
mutants read:

.. code-block:: text

   survivor 94 (control): rtl/dnm_table.sv:496: 'command_start && (access_sel == SEL_ACTION_CMD)' inverted as the condition of 'act_req_wdata <= encoded_action;', in the logic of u_table.act_req_wdata
   survivor 106 (control): rtl/dnm_sched.sv:497: bit 0 of a constant inverted in 'if (rowop_part[part]) begin', in the logic of u_sched.req_id_q

Mutant 94 loads the action table's write data register in every cycle except
the one in which an action command starts. The register is read only by the
two action SRAMs' write-data pins. In the design, the write in the next
cycle carries the word encoded in the start cycle. The mutant carries the
word encoded one cycle earlier, from the same ``creq_wdata``, ``action_data``
and ``action_code``, because the request fields are loaded together with
``creq_valid`` and held until the answer, and no plain write lands between.

Mutant 106 was read from the mutated netlist of the run. The constant is the
write enable that ``req_id_q`` takes for a lane step while a row operation
holds partition 0, so the mutant gives such a row operation the id of the
last lane step (``issue_slot_q`` and ``issue_depth_q``) in place of 0. It is
not bit 0 of the id, as design review section 6 had it. The id travels with
the request through station 0 and both channels of ``u_bank0`` and comes
back in the response id, and the response stage loads its slot field into
``complete_slot`` in every cycle. The table controller and the completion
unit read ``complete_slot`` of a lane only while ``complete_valid`` of that
lane is set, which a row operation's response never sets.

Each mutant is kept as a patch (``tests/cases/mutant_94.patch`` and
``mutant_106.patch``), written so that it gives the same netlist change.

2. Equivalence checker
======================

The team's equivalence checker was tried first (``make mutant-equiv``, with
4 threads), on the whole top with the partitions inline and the mutated copy
synthesized as the candidate. On mutant 94 it found a difference at bit 38
of the action SRAM's write-data pin in 85 s, because it compares a memory's
pins in every cycle. On mutant 106 it gave no answer after 567 s, having
paired registers that differ and found no relation between them. Neither
result decides whether an output can move. The log lines stand in the tool
layer's description (Tool layer, section 4).

3. Proof
========

``make mutant-proofs`` applies each patch to a copy of the RTL in
``build/mutant_proofs/<case>/copy`` and builds a miter of the RTL and the
copy with Yosys (``tests/mutant_proof.tcl``). Both designs start with every
register at 0, and all inputs are free in every cycle, so the proof covers
every input sequence from that state, resets included. The ABC command
``dprove`` then decides the miter by sequential equivalence: bounded model
checking, latch correspondence with induction, interpolation and
property-directed reachability. A proof is unbounded. A result that is
neither "equivalent" nor "not equivalent", or a run past 900 s, fails.

Each scope is the top with the units outside it cut at their ports, where
their input pins are compared in every cycle and their outputs are inputs
that both designs share. The following is cut in every scope:

* the PLL, whose output is the core clock of the miter;
* the kit memories, compared at enable and address in every cycle and at
  write data (with mask) only in cycles that write, while their read data is
  a shared input;
* every register on a clock other than the core clock: the ``reg_clk``
  domain and the partitions' registers behind clock gates, whose data and
  clock gate enable pins are compared in every cycle.

Because the designs agree at the scope's outputs under every input
sequence, and the rest of the top is the same in both and sees only those
outputs, the top's outputs agree in every cycle. Where a cut memory or unit
reads a pin only in some cycles, the pin needs to agree only then.

The scopes and results are given in the following table. Time is the wall
time of the make target, building the miter included, over the runs made.

=========================  ===========================================  ===========  =====================  ========
Case                       Scope: units kept in the top                 Miter        Result                 Time (s)
=========================  ===========================================  ===========  =====================  ========
``mutant_94``              ``u_regs`` (core side), ``u_table``,         2,540 flops  equal                  20 to 25
                           ``u_complete``
``mutant_106``             ``u_sched``, four stations, four             3,052 flops  equal                  48 to 57
                           partitions
``readers_106``            ``u_table``, ``u_complete``                  2,357 flops  equal                  12 to 14
``mutant_94_raw_select``   as ``mutant_94``                             2,540 flops  not equal, frame 10    17 to 21
``mutant_106_lane_depth``  as ``mutant_106``                            3,052 flops  not equal, frame 17    47 to 61
``readers_106_lane_swap``  as ``readers_106``                           2,357 flops  not equal, frame 1     8 to 9
=========================  ===========================================  ===========  =====================  ========

The scope of mutant 94 holds the only reader of ``act_req_wdata``, the two
action SRAMs of ``u_complete``, and the core side of ``u_regs``, without
which ``creq_wdata`` would be free to change between the cycle before a
command starts and its start. ``dprove`` reduced the miter to 218 flops and
proved it by interpolation (11.4 s). The scope of mutant 106 holds every
register that the changed id passes through. The table controller and the
completion unit are cut with ``complete_slot`` compared per lane only while
``complete_valid`` of that lane is set. Latch correspondence left no flop,
and the proof took 0.6 s. ``dprove`` without retiming and ``dsec`` gave the
same result on that miter, run by hand. That the two units read a lane's slot only while
it is valid is proved by ``readers_106``, whose patch feeds them each lane
of ``complete_slot`` while valid and bits of ``busy_slots``, another free
input of that scope, while not. Equal outputs for every input sequence mean
that the slot of a lane that is not valid moves nothing.

The failing cases are patches in ``tests/cases/`` too, run with ``make
mutant-proof MUTANT_CASE=<case>``. ``mutant_94_raw_select`` inverts the raw
select of ``encoded_action``, so actions are written with the wrong word.
``mutant_106_lane_depth`` inverts bit 0 of a lane step's depth in its id,
so continuing walks read the wrong label. ``readers_106_lane_swap`` steers
lane 0 of the slot by lane 1's valid bit. Each is reported not equal and the
target fails, as in these lines:

.. code-block:: text

   mutant_94_raw_select: FAIL, not equal, 21 s, log in build/mutant_proofs/mutant_94_raw_select/proof.log
     miter output asserted in frame 10
   mutant_106_lane_depth: FAIL, not equal, 60 s, log in build/mutant_proofs/mutant_106_lane_depth/proof.log
     miter output asserted in frame 17

4. Attempts that did not decide
===============================

With the table controller and the completion unit inside the scope of
mutant 106 (6,811 flops), ``dprove`` had no answer after 900 s. Signal
correspondence with 1, 4 and 12 frames of induction merged under 3% of the
flops, because a slot that differs only while the lane is not valid enters
the completion queue's induction step and every register behind it is then
left unpaired. A run with 11 frames and a higher conflict limit, and a
12-frame induction with every register outside the changed id's path
compared as an output, were stopped by hand without an answer after several
minutes each. The narrower scope with the mask replaced these runs.

With ``complete_slot`` compared in every cycle in that scope (a run by hand
with the mask left out), the miter was reported not equal at frame 61 after
219 s, which shows the slot does differ while not valid.

An earlier build that modelled both clocks with ``clk2fflogic`` instead of
cutting the ``reg_clk`` domain was undecided on mutant 94 after 60 s of
property-directed reachability.

5. Not run or not checked
=========================

The following was not run or not checked:

* The sign-off command's mutant check was not run again. Its draw and bench
  list are fixed, so it still counts 94 and 106 as survivors.
* Both designs start from the same all-zero state. Starts that differ
  between the two, as two silicon parts would power up, are not covered.
  The RTL's undriven bits and ``'x`` constants are taken as 0 in both.
* The cut ``reg_clk`` registers and gated registers are over-approximated by
  free values in every core cycle, which can only make a proof fail, not
  pass.
* No failing case was run on the held testbench.
* The equivalence checker's candidate was synthesized without the flow's
  constraints, and 808 of its registers found no partner in the reference.
