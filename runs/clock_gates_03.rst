=================================================
Clock gate 03: divider 11 and the routed netlists
=================================================

1. Runs
=======

Release 3.0 places 106 clock gate cells: the 44 memory gates and 30
register gates of the top that the clock gate run checks, the partition's
eight SRAM gates counted in each of the four copies, and 32 partition
register gates (four staging and four channel gates in each copy). The runs
of this record were made on commit a501e28 with seed 1.

``make clock-gates`` now runs the harness twice, at divider 10 as before and
at divider 11. The second run writes ``PLL_CTRL`` 0x00000A01, 0x00000B01
and 0x00000B00 and polls ``PLL_STATUS`` (interface specification, section
7.7) before the tables are loaded, so every gate is judged at 0.909 ns, the
sequence's core reset included. Both runs must pass, and both stand in CI
through ``ci-clock-gates``.

``make clock-gates-netlist`` runs the same tables and traffic on release
3.0's routed netlists (top ``2983b5ca50e49a76``, partition
``e7894fe543ee2099``, first 16 hex digits of SHA-256) with the kit's RVT
cell models and no timing, at divider 11. The top's hierarchy is flattened
and its nets renamed, so the harness probes the ``CLK``, ``ENA``, ``SE`` and
``GCLK`` pins of each gate cell, found by instance name, and reads each gate
at the falling edge of its own clock pin. Every gate must give one
``GCLK`` pulse exactly in the cycles where ``ENA`` or ``SE`` was high, ``SE``
must stay low, and every gate must open at least once. What else each gate
is judged against is given in the following table.

=====================================  =====  ======================================================
Gates                                  Count  Judged against
=====================================  =====  ======================================================
``u_bankp.u_ramN.u_clock_gate``        32     stated enable rebuilt from the partition's request
                                              ports (``lc_req_valid``, ``lc_req_op``,
                                              ``lc_req_key``), both ways, and the SRAM's ``ce_in``
``u_complete.u_actB``, ``u_sched``     12     the memory's enable pin (``ce_in``, ``wen_in``,
walk and context SRAM gates                   ``ren_in``) both ways, since the RTL drives the gate
                                              and that pin from one signal
``u_sched`` depth and ready,           16     stated enable rebuilt from the walk-state SRAM's
``u_complete.u_queue_gate``,                  pins, the partition's ``rst_n`` port and registers
``u_table`` fence, row write data,            kept by name, both ways
hash seed, four edge words, action
data, four counters, ``ECC_LAST``
``u_sched.u_pick.u_above_gate``,       6      open in every cycle with the partition's ``rst_n``
``u_table`` row data, action                  port low
request, row operation key and
outstanding count, response
``u_front`` queue entry and tag,       8      cell pins only
``u_regs`` request and response,
``u_sched`` issue row operation,
edge error and launch entry,
``u_table`` action write data
partition register gates               32     cell pins only
=====================================  =====  ======================================================

The kept registers are the table controller's ``access_sel``,
``access_pending`` and ``op_state``, the register port's ``creq_we``, the
scheduler's ``complete_valid_q``, ``edge_corrected_q``,
``edge_uncorrected_q`` and ``edge_err_valid_q``, the front end's
``name_accepted`` and the completion unit's ``result_sent_q``,
``act_corrected_q``, ``act_uncorrected_q`` and ``act_rvalid_q``. Each is
read at its flop's ``QN`` pin, and the selection and state values are those
of the RTL's encoding. A register that synthesis had renamed or re-encoded
would stop the run or fail it, not pass it.

2. Results
==========

The results are given in the following table. Times are the simulator's
wall time on a shared machine whose load average was 8 to 14, one run each.

==========================================  ======  ========  ==============================================
Run                                         Result  Time (s)  Figures
==========================================  ======  ========  ==============================================
``clock-gates``, divider 10                 pass    10.3      85,260 core cycles judged, 10,024 names,
                                                              5 core resets
``clock-gates``, divider 11                 pass    11.7      88,598 core cycles judged, 10,486 names,
                                                              6 core resets, divider 11 set at 1,361.3 ns
``clock-gates-netlist``, divider 11         pass    11.3      89,140 edges a gate, 9,448,840 gate edges,
                                                              10,649 names, 7 core resets
``clock-gates-netlist``, divider 10         pass    13.4      8,985,408 gate edges, 9,882 names,
                                                              4 core resets
==========================================  ======  ========  ==============================================

No gate was judged in error on the netlists, against its pins, its stated
enable or its reset term. The register gates' open shares at divider 11 lie
between 0.003% (``u_sched.u_edge_error_gate``) and 44.8%
(``u_sched.u_ready_gate``), and the gates with a reset term each met 408
cycles of core reset. The netlist runs take about as long as the RTL runs,
so the target could stand in CI, but CI builds neither level past global
placement and has no routed netlist, so it is left out of the CI steps.
``make clock-gates`` now takes about 25 s in CI, against 12 s before.

The netlist run and the RTL run at the same seed part ways in the fence
step (705 against 712 names sent by its end at divider 11). The port drivers
draw their valid, ready and idle patterns at each falling edge of
``name_clk`` and ``res_clk``, and these patterns already differ in the
first core cycle, before any name is sent. A different count of edges on
the forwarded clocks while they are unknown at power-on would give this, but
it was not traced further. Both runs pass every check of the model.

3. Faulty copies
================

Each copy changes one line and must fail. The outcomes are given in the
following table.

==================================================  ==========================================  ======================================
Target and copy                                     Edit                                        Outcome at divider 11
==================================================  ==========================================  ======================================
``clock-gates-fault``, ``held_open``                walk-state read gate enable ``1'b1``        fail, 52,376 cycles
``clock-gates-fault``, ``missed_access``            context SRAM 2 read gate without the        fail, 600 cycles, and the memory
                                                    completion's read                           wrapper's assertion
``clock-gates-fault``, ``register_held_open``       hash seed gate enable ``1'b1``              fail, 88,190 cycles
``clock-gates-fault``, ``missed_clear``             ``NAMES_IN`` gate without ``clear_names``   fail, 1 cycle
``clock-gates-fault``, ``survivor_6``               response gate abandon term stuck            fail, 413 cycles, from the speed
                                                                                                grade sequence on
``clock-gates-netlist-fault``, ``ram0_open``        partition netlist, ``u_ram0`` gate          fail in all four copies, 75,195 to
                                                    ``.ENA(1'b1)``                              78,137 cycles each
``clock-gates-netlist-fault``, ``seed_closed``      top netlist, ``u_table.u_hash_seed_gate``   fail, closed in the sequence's core
                                                    ``.ENA(1'b0)``                              reset, then unknown enables
``clock-gates-netlist-fault``,                      top netlist, ``u_table.u_names_in_gate``    fail, 15,418 cycles, and ``NAMES_IN``
``names_wrong_net``                                 on ``u_results_out_gate``'s net             reads 213 for 714 names
                                                    ``_08396_``
==================================================  ==========================================  ======================================

Every faulty RTL copy failed at divider 10 too. Lines of the failing runs at
divider 11 and on the netlists:

.. code-block:: text

   ERROR: tests/clock_gates_steps.svh:108: gate u_table.u_hash_seed_gate open while its stated enable is not asserted at 507.800 ns (power-on)
   ERROR: tests/clock_gates_steps.svh:108: gate u_regs.u_response_gate open while its stated enable is not asserted at 886.800 ns (up to divider 11)
   ERROR: tests/clock_gates_steps.svh:108: gate u_table.u_names_in_gate closed in a cycle where its group is loaded, reset or cleared at 47268.690 ns (fence, counters and errors)
   ERROR: tests/clock_gates_steps.svh:108: gate u_bank0.u_ram0.u_clock_gate open while its stated enable is not asserted at 508.800 ns (power-on)
   GATE FAIL u_bank0.u_ram0.u_clock_gate: 77888 cycles against its enable
   ERROR: tests/clock_gates_steps.svh:108: gate u_table.u_hash_seed_gate closed while its stated enable is asserted at 886.800 ns (up to divider 11)
   ERROR: tests/clock_gates_steps.svh:108: gate u_table.u_names_in_gate closed while its stated enable is asserted at 44903.600 ns (workload names)

The ``seed_closed`` copy never resets the hash seed, whose flops start
unknown in the netlist, so every key and edge SRAM enable turns unknown and
the bench stops with 600 results missing. The net of ``names_wrong_net`` is
a name of release 3.0's routed top, so that copy serves that netlist only.

4. Shared harness steps
=======================

The harnesses in ``tests/`` now take the run start, both power-on forms, the
sweep wait, the speed grade divider sequence, the PLL pin checks, the
forwarded clock measurement, the planted errors and the end counts from
``tests/dnm_harness.svh``, and the port block from ``tests/dnm_ports.svh``.
Every run and faulty copy was run before the change on commit 3463827 and
after it on commit a501e28, as given in the following table, with the make
target's wall time.

==========================================  ==============  ==============
Target                                      Before          After
==========================================  ==============  ==============
``clock-gates``                             pass, 11.9 s    pass, 22.2 s
                                                            (two dividers)
``clock-gates-fault``, five copies          fail, 7.5 to    fail, 13.9 to
                                            12.3 s          31.9 s
``gated-reset``                             pass, 1.2 s     pass, 1.8 s
``gated-reset-fault``, ``fence``,           fail, 1.3 and   fail, 2.3 and
``reset_term``                              1.4 s           2.5 s
``gated-reset-fault``, ``counter``          edit matched    fail, 2.3 s
                                            twice, no run
``check-xprop``                             pass, 0.7 s     pass, 1.1 s
``check-xprop-fault``                       fail, 0.8 s     fail, 1.3 s
``speed-grade``                             pass, 5.6 s     pass, 7.2 s
``reset-hazards``                           pass, 6.8 s     pass, 10.6 s
``full-buckets``                            pass, 1.2 s     pass, 1.5 s
``check-scan-shift BLOCK=millau_dnm``       pass, 1.8 s     pass, 1.8 s
==========================================  ==============  ==============

The machine carried other work in both sets, more in the second, so the
times compare only roughly. The gated reset run's log is unchanged. The
shared power-on waits for the end of the clear sweep at a falling edge of
``reg_clk``, where the speed grade and full bucket runs had waited on
``name_ready`` itself, and full buckets now also reads ``STATUS`` there, so
their later steps start up to 35 ns later and their traffic counts differ a
little (``speed_divider`` 815 names against 808). The clock period and
``PLL_STATUS`` lines now name the step.

The ``counter`` copy's edit no longer matched exactly one line, because the
RTL now clears ``names_in`` in two branches, so the target stopped before it
ran. It now edits the reset branch alone and fails on ``names_in`` kept
through both resets.

5. Not checked
==============

On the netlists, the stated enables of eight top register gates (the name
queue and launch entry gates, the tag window gate, the register port's
request and response gates, the issue row operation and edge error gates,
and the action write data gate) and of the 32 partition register gates
depend on signals that the netlist no longer shows, so those gates are
judged against their own cell pins only, and six gates with a reset term on
that term only. The RTL run's twelve rare enable terms and its
completion-read and reset-edge cover are not counted on the netlists. The
netlist runs use no timing and the RVT models for every flavour, so they say
nothing of glitches or enable timing, which flat timing covers. Nothing ran
with ``scan_en`` at 1, and the ``edge_corrected`` term of the corrected-error
gate is still not met.
