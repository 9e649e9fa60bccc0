==========================================
Clock gate 02: register gates of the top
==========================================

1. Runs
=======

Commit 57ff8bb puts 30 clock gates in front of the top's register groups.
Each gate's stated enable is the exact complement of its group's hold
condition, so a gate must open in every cycle in which its group is loaded,
reset or cleared, and stay closed in every other cycle while ``scan_en`` is
0. The three runs of release 3.0's gating were extended to these gates on
commit 3b4be6d, with seed 1 and divider 10.

``make clock-gates`` probes the gated clock (``u_icg.GCLK``) of every
register gate beside the 44 memory gates, computes each stated enable in the
testbench from the named signals of its unit, and takes the stated enable as
the group's access. The run now also writes and restores the hash seed,
writes ``FENCE`` under traffic and polls it until clear, clears the four
counters, plants a single and a double action error and an uncorrectable
edge entry, and sends a core-side read with each core reset so that the
crossing abandons it. It fails if a gate never opened, or if one of 12 rare
enable terms (core reset, the four clears, fence write, hash seed write,
action errors, edge error, abandoned response, finished operation) was never
asserted.

``make gated-reset`` probes all 24 gated groups that have a reset value at
the first falling edge after the core reset alone. The groups gated without
a reset value are data registers and are left out, as listed in the
following table.

=======================================  =============================================
Gate                                     Groups without a reset value
=======================================  =============================================
``u_complete.u_queue_gate``              ``queue_q``
``u_front.u_queue...u_entry_gate``       ``entry_q``
``u_front.u_window.u_tag_gate``          ``tag_q``
``u_regs.u_request_gate``                ``creq_wdata``, ``creq_addr``, ``creq_we``
``u_regs.u_response_gate``               ``response_rdata``, ``response_err``
``u_sched.u_depth_gate``                 ``depth_q``
``u_sched.u_issue_rowop_gate``           ``issue_key_q``, ``issue_op_q``, ``issue_bank_q``,
                                         ``issue_chan_q``, ``issue_all_q``
``u_sched.u_edge_error_gate``            ``edge_err_row_q``, ``edge_err_bank_q``,
                                         ``edge_err_chan_q``
``u_sched.u_launch...u_entry_gate``      ``entry_q``
``u_table.u_action_wdata_gate``          ``act_req_wdata``
``u_table.u_row_wdata_gate``             ``tbl_wdata``
=======================================  =============================================

``make check-xprop`` checks the same 24 groups for unknown bits when
``name_ready`` first rises and at the end of the run. A first version of this
check passed on a copy whose ``EDGE0_LO`` gate leaves out the core reset.
At power-on the gate's enable is unknown until the first reset edge, and the
simulator takes the gated clock's move from 0 to X as a rising edge, so the
register took its reset anyway. On silicon that edge may not come. Each of
the 19 gates of these groups must therefore also give a rising edge from a
known 0 to a known 1 while the core is in reset.

2. Results
==========

The results on the RTL of commit 3b4be6d are given in the following table.

===================  ======  ==========  =====================================================
Run                  Result  Time (s)    Figures
===================  ======  ==========  =====================================================
``clock-gates``      pass    12.3        85,259 core cycles judged, 10,024 names, 5 core resets
``gated-reset``      pass    0.9         24 groups, 19 and 13 away from reset before the resets
``check-xprop``      pass    0.4         12,450 samples, 48 register and 19 gate checks
===================  ======  ==========  =====================================================

The clock gate run takes 12.3 s of wall time, against 7.1 s before, because
30 more gated clocks are watched edge by edge. No gate was open without its
stated enable, so every idle-open share is 0 for the register gates. The
memory gates are as in the first record (edge SRAMs open in 12.19 to 15.44%
of cycles, idle-open at most 0.004%). The share of cycles in which each
register gate was open is given in the following table.

=======================================  ======  =======================================  ======
Gate                                     Open    Gate                                     Open
=======================================  ======  =======================================  ======
``u_complete.u_queue_gate``              11.46%  ``u_table.u_rowop_key_gate``             1.119%
``u_front.u_queue...u_entry_gate``       20.53%  ``u_table.u_row_wdata_gate``             2.762%
``u_front.u_window.u_tag_gate``          11.76%  ``u_table.u_rowop_outstanding_gate``     1.915%
``u_regs.u_request_gate``                2.587%  ``u_table.u_hash_seed_gate``             0.033%
``u_regs.u_response_gate``               2.593%  ``u_table.u_edge0_lo_gate``              0.418%
``u_sched.u_depth_gate``                 40.57%  ``u_table.u_edge0_hi_gate``              0.301%
``u_sched.u_ready_gate``                 43.64%  ``u_table.u_edge1_lo_gate``              0.036%
``u_sched.u_issue_rowop_gate``           1.087%  ``u_table.u_edge1_hi_gate``              0.034%
``u_sched.u_edge_error_gate``            0.002%  ``u_table.u_action_data_gate``           0.202%
``u_sched.u_launch...u_entry_gate``      20.03%  ``u_table.u_response_gate``              2.618%
``u_sched.u_pick.u_above_gate``          40.58%  ``u_table.u_names_in_gate``              11.79%
``u_table.u_row_data_gate``              0.781%  ``u_table.u_results_out_gate``           11.68%
``u_table.u_fence_gate``                 11.49%  ``u_table.u_ecc_corrected_gate``         0.056%
``u_table.u_action_wdata_gate``          0.171%  ``u_table.u_ecc_uncorrected_gate``       0.035%
``u_table.u_action_request_gate``        0.202%  ``u_table.u_ecc_last_gate``              0.033%
=======================================  ======  =======================================  ======

Before the first core reset of the gated reset run, 19 of the 24 groups were
away from their reset values. ``row_data[2]``, ``row_data[3]``,
``rowop_outstanding``, ``edge1_hi`` and ``cresp_err`` were already at them.

3. Faulty copies
================

Each copy is written from ``rtl/`` with one ``sed`` by the run's fault
target, which checks that exactly one line changed. Every copy failed, as
given in the following table.

=============================================  ==============================================  =====================================
Target and copy                                Edit                                            Outcome
=============================================  ==============================================  =====================================
``clock-gates-fault``, ``register_held_open``  ``u_hash_seed_gate`` enable ``1'b1``            fail, 85,231 cycles open without
                                                                                               its enable from 508.8 ns
``clock-gates-fault``, ``missed_clear``        ``u_names_in_gate`` without ``clear_names``     fail, closed at the counter clear
``gated-reset-fault``, ``reset_term``          ``u_edge0_lo_gate`` without ``!rst_n``          fail, ``edge0_lo`` kept after both
                                                                                               resets
``check-xprop-fault``, ``reset_term``          the same edit                                   fail, no known rising edge in reset
=============================================  ==============================================  =====================================

Lines of the failing runs:

.. code-block:: text

   ERROR: tests/clock_gates_tb.sv:364: gate u_table.u_hash_seed_gate open while its stated enable is not asserted at 508.800 ns (power-on)
   GATE FAIL u_table.u_hash_seed_gate: 85231 cycles against its enable
   ERROR: tests/clock_gates_tb.sv:364: gate u_table.u_names_in_gate closed in a cycle where its group is loaded, reset or cleared at 50303.800 ns (fence, counters and errors)
   GATE FAIL u_table.u_names_in_gate: 1 cycles against its enable
   ERROR at 15805.800 ns: reset with the ports idle: u_table.edge0_lo is 0x61b275c9, reset value 0x0
   ERROR: tests/xprop_tb.sv:211: xprop: gate u_table.u_edge0_lo_gate gave no known rising edge in the core reset

The ``missed_clear`` copy shows no bench error, because the later core
resets clear ``NAMES_IN`` before the testbench compares it.

4. Not checked
==============

No edge entry with a single error was planted, so the ``edge_corrected``
term of the corrected-error gate was not met. The four-state run does not
read the gated groups without a reset value, because they are loaded before
use. The memory gates' faulty copies of the first record were not run again.
None of the runs was made at divider 11, in scan shift or on a netlist.
