=====================================================
Coverage 31: branches of the top after clock gating
=====================================================

1. Cause
========

Release 3.0 put most register groups of the top behind clock gates of their
own (design specification, section 13). A gated group is clocked only when
its gate enable is 1, and the enable is the group's reset, load or clear
condition, so the last ``else`` of such a block can no longer be taken in
mission mode. The sign-off coverage run of release 3.0 counted 411 of 446
branches of the top (92.2%, against 96.6% in release 2.1), with 35 arms
unreached.

Of these, the nine arms in ``dnm_regs`` are not treated in this record. The
other 26 fall into three groups. Five are reachable and had no test. Twenty
one cannot be reached, and the proof is given for each. Seventeen of those
are excluded in ``signoff/millau_dnm.toml``. The other four keep their place
in the count, because an exclusion matches a whole source line and their line
text repeats elsewhere in the same module, on lines whose arms are reached.
No bench run raises ``scan_en``, which would open every gate.

2. Arms
=======

Every unreached arm outside ``dnm_regs`` is given in the following table
with its outcome. A test named in it is described in section 3.

=========================  ======  =====================  ===============================================================
Line                       Arm     Outcome                Reason
=========================  ======  =====================  ===============================================================
dnm_complete.sv:102        else    excluded               ``u_queue_gate`` opens on ``complete_valid[0] ||
                                                          complete_valid[1]`` (line 96), which is ``queue_push != 0``
dnm_front.sv:77            else    ``command_corners``    a beat after the ninth of one name holds the beat count at 9
dnm_label_window.sv:83     else    listed, proof          ``u_tag_gate`` opens on ``split_valid && split_first``
                                                          (line 77), the only arm. The text repeats on line 67
dnm_resets.sv:95           else    ``capture_power_on``   reached in scan capture by a power-on that spans one
                                                          ``reg_clk`` edge. In mission mode a power-on of the stated
                                                          length ends two ``reg_clk`` edges after the pins rise, and
                                                          ``u_core_rst_seen`` has seen the core in reset by then
dnm_round_robin.sv:57      else    excluded               ``u_above_gate`` opens on ``!rst_n || (advance &&
                                                          grant_valid)`` (line 49)
dnm_sched.sv:364           else    excluded               ``u_issue_rowop_gate`` opens on ``lane_rowop`` (line 358)
dnm_sched.sv:806           else    excluded               ``u_edge_error_gate`` opens on ``lookup_uncorrected[0] ||
                                                          lookup_uncorrected[1]`` (line 800)
dnm_table.sv:229           if      ``command_corners``    CLEAR with bit 0 at 0 and ROW_CMD op 0, answered at once
dnm_table.sv:258           else    excluded               ``u_response_gate`` opens on ``!rst_n || respond`` (line
                                                          249), and ``respond`` requires ``!creq_valid``
dnm_table.sv:265           elsif   ``command_corners``    as line 229, the response of those commands
dnm_table.sv:268           else    listed, proof          ``respond`` is the OR of the four arms under
                                                          ``!creq_valid`` (line 245). The text repeats on line 232
dnm_table.sv:313 to 374    else    excluded               ``u_hash_seed_gate`` and the four ``u_edge*_gate`` open on
                                                          ``!rst_n`` or the register's own write (lines 305 to 344)
dnm_table.sv:392           else    excluded               ``u_action_data_gate`` opens on ``!rst_n ||
                                                          write_action_data || action_load`` (line 382)
dnm_table.sv:420           else    excluded               ``u_row_data_gate`` opens on ``!rst_n || row_load``
                                                          (line 410)
dnm_table.sv:557           else    ``command_corners``    a row operation that meets a favoured deep step waits in
                                                          ``OP_ROW_ISSUE``
dnm_table.sv:605           else    listed, proof          ``act_req_ready`` is tied to 1 (dnm_complete.sv:153), so
                                                          ``OP_ACT_WAIT`` is entered at the edge that sets
                                                          ``act_rvalid`` and ends in its first cycle. The text repeats
                                                          on lines 529 and 586
dnm_table.sv:611           case    listed, proof          ``op_state`` takes only the ten codes of ``op_state_t``,
                                                          each with its own item. ``default: begin`` repeats on line
                                                          512
dnm_table.sv:641           else    excluded               ``u_rowop_key_gate`` opens on ``rowop_key_load`` (line
                                                          623), whose only terms in ``OP_IDLE`` out of reset are the
                                                          two arms at lines 639 and 641
dnm_table.sv:668           else    excluded               ``u_action_request_gate`` opens on ``!rst_n ||
                                                          action_start`` (line 659)
dnm_table.sv:683           else    excluded               ``u_action_wdata_gate`` opens on ``action_start`` (line
                                                          677), the arm's own condition
dnm_table.sv:696           else    excluded               ``u_row_wdata_gate`` opens on ``op_state ==
                                                          OP_STAGE_WRITE`` (line 690), the arm's own condition
dnm_table.sv:862           else    excluded               ``u_ecc_last_gate`` opens on ``!rst_n || edge_err_valid``
                                                          (line 854)
=========================  ======  =====================  ===============================================================

An exclusion leaves out every point of its line, the reached ``if`` arm as
well as the unreached ``else``, so the seventeen exclusions remove 34 branch
points from the count.

The register port's arms are given in the following table. Tests
``core_reset_access`` and ``reset_in_realign`` (design review, section 11)
reached lines 134 and, on release 3.0's RTL, 325 to 329. Release 3.1's
change to the realignment removes the choice at line 325, and the
``ALIGN_WAIT_LOW`` arm can no longer be reached, so it is excluded.

=========================  ======  =====================  ===============================================================
Line                       Arm     Outcome                Reason
=========================  ======  =====================  ===============================================================
dnm_regs.sv:134            elsif   ``core_reset_access``  a PLL stop request withdrawn after a register reset abandoned
                                                          its write, in bypass
dnm_regs.sv:145            case    listed, proof          ``pll_state`` takes only its three named codes, from reset on
dnm_regs.sv:272            case    listed, proof          ``port_state`` takes only its three named codes, from reset on.
                                                          ``default: begin`` repeats in the module
dnm_regs.sv:332 and 333    all     excluded               ``align_state`` never holds ``ALIGN_WAIT_LOW``: every core
                                                          reset writes ``ALIGN_WAIT_HIGH`` (line 329), the power-on is
                                                          a core reset, and no arm writes ``ALIGN_WAIT_LOW``
dnm_regs.sv:398            else    listed, proof          ``u_response_gate`` opens on ``response_abandon ||
                                                          response_answer``, the two arms
dnm_regs.sv:415            else    listed, proof          ``u_request_gate`` opens on ``core_issue``, the only arm. The
                                                          text repeats on line 360
=========================  ======  =====================  ===============================================================

3. Tests
========

Two tests were added in ``tb/dnm_tb_cover.svh``, each joined to a short
entry of the bench list. They are given in the following table, with the
faulty copy that was run to see each check fail. Every faulty copy changes
one line of a copy of ``rtl/`` or of the testbench, and was run in a scratch
build that was not kept.

==========================================  =====================================================  ==================================================
Entry and test                              Checks                                                 Faulty copy and what failed
==========================================  =====================================================  ==================================================
``+test=backpressure,command_corners``      CLEAR with [0] = 0 (twice) is acknowledged without     ``((access_sel == SEL_CLEAR) && 1'b0)`` at
                                            error, ``name_ready`` never falls and the rows read    dnm_table.sv:183: ``name_ready`` low for 267
                                            back unchanged                                         cycles, rows read back as 0
\                                           ROW_CMD op 0 (twice) ends with ``reg_err``, STATUS     ``cresp_err <= 1'b0`` at dnm_table.sv:266: both
                                            reads 0, ``ROW_DATA0..3`` and both addressed rows      writes acknowledged without ``reg_err``
                                            are unchanged
\                                           24 row reads under eight-label names among             ``if (rowop_valid)`` at dnm_table.sv:557: the
                                            one-label names, every read and every result           next ROW_CMD is never acknowledged. The
                                            checked                                                ``backpressure``, ``rewrite``, ``rowop_first``
                                                                                                   and ``slots`` runs pass on this copy
\                                           names of 144, 155 and 160 bytes end with a name        model limit raised from 128 to 160 bytes: three
                                            error, and the name after each is matched              mismatches
``+test=handshake_reset,capture_power_on``  in scan capture, both reset pins low for eight         ``assign core_por = core_por_sync`` at
                                            ``reg_clk`` edges and for one: the ready, valid and    dnm_resets.sv:119: a sweep starts, STATUS reads
                                            acknowledge outputs are 0 meanwhile, ``name_ready``    0x00000001 and ``name_ready`` stays low
                                            is 1 two ``ref_clk`` cycles later, no sweep starts,
                                            HASH_SEED and NAMES_IN read 0 and the table is kept,
                                            then a power-on back to mission mode
\                                           (the same checks)                                      ``test_mode ? 1'b1`` in ``core_condition_n`` at
                                                                                                   dnm_resets.sv:29: HASH_SEED reads 0x00005A5A and
                                                                                                   NAMES_IN 12 after the pulse. The ``core_reset``
                                                                                                   run fails on this copy too
==========================================  =====================================================  ==================================================

Two arms are reached without a check that depends on them. The beat count's
hold at 9 (dnm_front.sv:77) has no effect at the ports: the copy without the
hold passes ``command_corners`` and ``names``, because the name error of the
ninth beat is kept to the end of the name, and the testbench sends at most
ten beats. The state that waits for the core to enter reset (dnm_resets.sv:95)
is reached only in scan capture, where ``core_por`` is held at 0.

4. Workload actions
===================

Action index i of a rule is held in action SRAM ``i[11]`` at address
``i[10:0]`` (interface specification, section 4.5), which ``dnm_complete``
selects with ``ram_enable`` and ``ram_addr``. The workload's rules took
indices 1 to 128 and 400 to 414, so only ``u_complete.u_act0`` was read and
``u_act1`` was never clocked. Its exact rules now take index 32k + 16 (k = 0
to 127) and its wildcard rules 512j + 8 (j = 0 to 7), which gives 64 exact
and 4 wildcard rules in each SRAM. Every action is written before traffic
starts, as before. The run prints the matched results by SRAM and fails if
either SRAM is never read.

The figures of ``+test=workload`` in the sign-off bench runs before and after
the change are given in the following table.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
``traffic_start_ns``          27476.3     27476.3
``steady_start_ns``           28110.3     28110.3
``steady_end_ns``             31130.6     31130.6
``cycles_per_1000_names``     3319        3319
matched results, SRAM 0       1231        606
matched results, SRAM 1       0           625
============================  ==========  ==========

The names and their order are unchanged, so the traffic and the rate are as
before. A copy of the RTL in which no action write reaches ``u_act1``
(``1'b0 == 1'(bank)`` at dnm_complete.sv:159) passes the workload as it was
and fails the new one with result mismatches and uncorrectable actions. The
check for an unread SRAM failed as intended on a testbench copy with both
strides set to 1. The power figures of both levels rest on the workload and
were not measured again.

5. Results
==========

The coverage figures of the top are given in the following table, each from
``signoff run signoff/millau_dnm.toml --only coverage -j 4``.

==============================  ====================  ====================
Run                             Branches              Lines
==============================  ====================  ====================
before (release 3.0's bench)    411 of 446, 92.15%    1091 of 1107, 98.56%
new tests, no exclusion         416 of 446, 93.27%    1096 of 1107, 99.01%
new tests and exclusions        399 of 412, 96.84%    1057 of 1068, 98.97%
release 3.1, sign-off release   400 of 407, 98.28%    1059 of 1065, 99.44%
==============================  ====================  ====================

The last row is the top's coverage in release 3.1's release run, with the
register port's tests and exclusion of section 2 and the tests of the
review of the realignment change (design review, section 11), which also
reach ``dnm_table.sv:268``. Seven arms stay unreached, each with a proof:
``dnm_label_window.sv:83``, ``dnm_regs.sv:145``, ``272``, ``398`` and
``415``, and ``dnm_table.sv:605`` and ``611``.

The run times of the changed entries are given in the following table. Each
is the shortest of three runs of the bench binary that the sign-off bench
check built, with ``+verilator+seed+1`` and ``+period_ns=10``, taken in turn
before and after on a machine with a load of about 6.

==========================================  ======  ======
Entry after the change                      Before  After
==========================================  ======  ======
``+test=workload``                          1.77 s  1.78 s
``+test=handshake_reset,capture_power_on``  0.73 s  1.08 s
``+test=backpressure,command_corners``      0.83 s  1.45 s
==========================================  ======  ======

The sign-off bench check passed all 16 items in 83 s, and ``make bench``
passed every run in the simulator in 19 s with four threads, with the same
workload figures. Mutants, gate-level simulation and power ran in release
3.1's release runs (record ``release_3.1``), where the partition's bench list
in ``designs/dnm_bank.json`` holds the same entries.
