==========================================
Clock gate 01: memory gates and core reset
==========================================

1. Runs
=======

Commit 28ad5f5 puts a clock gate in front of every clock pin of the 39
memories, 44 gates in all. Two harnesses beside the held testbench check
them. Both include its reference model, scoreboard and port drivers through
``tests/dnm_device.svh``, check every result against the model, and run at
divider 10 with seed 1.

``make clock-gates`` (``tests/clock_gates_tb.sv``) reads, at every rising
core clock edge and before its updates, each gate's stated enable, computed
in the testbench from the signals of the following table, and its memory's
own enable pin. It counts the rising edges of the macro's clock pin up to
the falling edge. A gate fails when it is closed in a cycle where its memory
is enabled, closed while its stated enable is asserted, open while it is
not, or gives more than one edge.

=================================  ========================================================================
Gates                              Stated enable
=================================  ========================================================================
``u_bankp.u_ram(4c+i)``            ``lc_req_valid && (lookup ? 1 : (row clear || lc_req_key[9:8] == i))``
``u_complete.u_actb``              ``(act_req_valid && act_req_index[11] == b) ||
                                   (own_read && queue_head.rule[11] == b)``
``u_sched.u_walk`` write, read     ``walk_write``, ``lane_step``
``u_sched.u_ctxW`` write           ``ctx_we``
``u_sched.u_ctxW`` read, W = 0, 1  ``lane_step && grant_depth[2:1] == W``
``u_sched.u_ctxW`` read, W = 2, 3  ``(lane_step && grant_depth[2:1] == W) || ctx_read_grant``
=================================  ========================================================================

The check starts at the first edge out of the power-on reset, so the clear
sweep is judged. The run then loads 308 edges with rules in both halves of
the action index and chains of eight labels, writes, reads and clears a row
of every SRAM and channel, writes and reads an action in both action SRAMs,
sends 600 names of the workload's four-label mix at full rate, repeats the
table accesses four times under random traffic, and asserts ``rst_n`` alone
under traffic until a request has met the first edge of a core reset in
every partition copy and channel. It fails unless every gate passed an
access, every copy and channel saw a gate open with the partition in reset,
and the read gates of context SRAMs 2 and 3 opened for a completion read
without a lane read.

``make gated-reset`` (``tests/gated_reset_tb.sv``) clears the four counters
after the power-on, plants a single and a double error in two actions and an
uncorrectable entry beside one edge, and runs traffic. It then sends 40
names with ``res_ready`` low, writes ``FENCE``, and checks that it reads
pending and that the four counters and ``ECC_LAST[31]`` read non-zero. With
the name port idle, ``rst_n`` alone is held low for two core cycles. At the
falling edge after the core leaves reset the fence mask, the four counters
and ``ECC_LAST`` are probed at their reset values. ``FENCE``, ``STATUS``,
``HASH_SEED``, the counters and ``ECC_LAST`` are then read through the
register port. This is done twice. In the second round a name is offered
while the core is still in reset, and its first beat must be taken at the
first or second edge out of reset.

2. Results on the design
========================

The results on the RTL of commit 28ad5f5 are given in the following table.
Time is the wall time of the make target.

===============  ======  ==========  ===========  =====  =======  ===============
Run              Result  Time (s)    Simulated    Names  Results  Core resets
===============  ======  ==========  ===========  =====  =======  ===============
``clock-gates``  pass    6.3 to 8.1  84.0 us      9,816  9,728    5 under traffic
``gated-reset``  pass    1.3 to 2.1  about 18 us  469    389      2 while idle
===============  ======  ==========  ===========  =====  =======  ===============

Seeds 2 and 3 were also run and passed. The clock gate run judged 83,529
core cycles with no error. The shares of the cycles in which each gate was
open are given in the following table, with the run's long table loads
included, so they are lower than in the workload.

===================================  ==============================  ==============================  ===============
Gates                                Open                            Open, access                    Open, no access
===================================  ==============================  ==============================  ===============
edge SRAMs, ``u_bank0``              12.31 to 12.38%                 12.30 to 12.38%                 0.004%
edge SRAMs, ``u_bank1`` to 3         12.20 to 15.48%                 12.19 to 15.48%                 0.001 to 0.002%
``u_complete.u_act0``, ``u_act1``    4.07%, 4.33%                    4.07%, 4.33%                    0
``u_sched.u_walk`` write, read       40.61%, 40.60%                  40.61%, 40.60%                  0
``u_sched.u_ctx0`` to 3, write       11.74%                          11.74%                          0
``u_sched.u_ctx0`` to 3, read        11.37%, 18.06%, 20.54%, 13.93%  11.37%, 18.06%, 20.54%, 13.93%  0
===================================  ==============================  ==============================  ===============

The only opens without an access are the partition gates at the first edge
of a core reset, 1 to 3 edges in each copy over the five resets. Every read
gate of context SRAMs 2 and 3 opened 9,729 times for a completion read
without a lane read. Lines of the report:

.. code-block:: text

   GATE u_bank0.u_ram0.u_clock_gate      open 12.379% access 12.375% idle-open 0.004%
   GATE u_sched.u_ctx2.u_read_gate       open 20.539% access 20.539% idle-open 0.000%
   COVER u_bank0 channel 0: gates open with the partition in reset at 3 edges
   COVER u_sched.u_ctx2.u_read_gate: 9729 edges for a completion read alone
   clock-gates: pass, 7416 ms

In the gated reset run the fence was pending on 24 slots before each reset,
and every probe and register read gave its reset value afterwards. The name
offered during the reset was taken at the second edge out of reset.

3. Faulty copies
================

Each faulty copy is written from ``rtl/`` with one ``sed`` into the run's
build folder by ``make clock-gates-fault CLOCK_GATES_FAULT=NAME`` or ``make
gated-reset-fault GATED_RESET_FAULT=NAME``, which checks that exactly one
line changed. Every copy failed, as given in the following table.

========================  ============================================  ==========================================
Copy                      Edit                                          Outcome
========================  ============================================  ==========================================
``held_open``             ``u_walk`` read gate enable ``1'b1``          fail, 49,616 cycles open without
                                                                        ``lane_step`` from 507.8 ns (clear sweep)
``missed_access``         ``u_ctx2`` read gate enable                   fail, 600 cycles closed with ``ren_in``
                          ``lane_step && grant_depth[2:1] == 2'd2``     set, the wrapper's assertion fires, and
                                                                        600 results carry a wrong flow tag
``fence``                 ``fence_slots <= fence_slots`` in reset       fail, fence mask probed non-zero and
                                                                        ``FENCE`` reads 1 after both resets
``counter``               ``names_in <= names_in`` in reset             fail, ``names_in`` probed at 0xeb and
                                                                        ``NAMES_IN`` reads 0xeb after the reset
========================  ============================================  ==========================================

Lines of the four failing runs:

.. code-block:: text

   ERROR: tests/clock_gates_tb.sv:245: gate u_sched.u_walk.u_read_gate open while its stated enable is not asserted at 507.800 ns (power-on)
   GATE FAIL u_sched.u_walk.u_read_gate: 49616 cycles against its enable
   ERROR: tests/clock_gates_tb.sv:245: gate u_sched.u_ctx2.u_read_gate closed in a cycle where its memory is enabled at 47019.800 ns (workload names)
   BENCH FAIL 600 results missing, 0 beats not sent (at 59016.300 ns, 600 earlier errors)
   GATE FAIL u_sched.u_ctx2.u_read_gate: 600 cycles against its enable
   ERROR at 15580.800 ns: reset with the ports idle: u_table.fence_slots is 0x1ffffc890c, reset value 0x0
   ERROR at 15636.300 ns: register 0x150 reads 0x00000001, expected 0x00000000 (mask 0xffffffff)
   ERROR at 15580.800 ns: reset with the ports idle: u_table.names_in is 0xeb, reset value 0x0
   ERROR at 15816.300 ns: register 0x160 reads 0x000000eb, expected 0x00000000 (mask 0xffffffff)

The ``missed_access`` run stops at the bench's wait for missing results, so
its cover checks also fail. The ``fence`` copy also reads an unknown
``STATUS`` at 816 ns, because its fence mask is never reset at power-on.

4. Not checked
==============

The top's register clock gates are not yet in the RTL, so the clock gate run
checks the 44 memory gates alone and the gated reset run probes only the
fence mask, the four counters and ``ECC_LAST``. Both lists take one line a
group. Neither run was made at divider 11, in scan shift (``scan_en`` is 0
throughout), on a netlist, or with four entries a bucket, whose lookup term
the harness holds but which was not run. The gate enables' timing is left to
the sign-off timing checks, and an unknown gated register after power-on to
the four-state run.
