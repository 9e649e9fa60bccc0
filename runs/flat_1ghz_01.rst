==========================================
Flat timing 1ghz 01: release 2.0 at 1.0 ns
==========================================

1. Run
======

Every release 2.0 part starts at divider 10 after a power-on and runs at
1.0 GHz until software raises the divider, but release 2.0 was timed flat at
0.909 ns only. ``make flat-timing-1ghz BLOCK=millau_dnm`` timed release
2.0's routed netlists and parasitics of both levels flat in the functional
mode at SS and FF, with a copy of the top's functional constraints in which
``core_period`` is 1000. The copy is written into the build folder
(``build/millau_dnm/flat_1ghz/``), and the committed constraints stay at
909. ``make flat-timing`` was run again on the same layouts for the
comparison, and its four reports were identical to those of the release.
The two targets took 10 s and 18 s with four threads.

2. Results
==========

The session lines were:

.. code-block:: text

   flat timing at 1.0 ns: build/millau_dnm/flat_1ghz/millau_dnm_func.sdc, set core_period 1000
     FLAT func ss: setup 138.69 ps, hold 47.29 ps
     FLAT PASS func ss
     FLAT func ff: setup 334.47 ps, hold 17.44 ps
     FLAT PASS func ff
   flat timing at 1.0 ns: every session passed

The worst slack of each path group at both periods is given in the
following table (ps). The path delay group holds the bounds of
``set_max_delay``, and the asynchronous group the recovery checks of the
reset synchronizers.

====================  ===========  ===========  ===========  ===========
Group                 SS, 909 ps   SS, 1000 ps  FF, 909 ps   FF, 1000 ps
====================  ===========  ===========  ===========  ===========
setup, core_clk       +47.69       +138.69      +243.47      +334.47
setup, name_clk       +158.52      +249.52      +327.12      +418.12
setup, res_clk        +214.53      +305.53      +377.32      +468.32
setup, path delay     +212.23      +303.23      +381.07      +472.07
setup, asynchronous   +756.53      +847.53      +833.43      +924.43
setup, reg_clk        +1753.07     +1753.07     +2127.73     +2127.73
hold, core_clk        +47.29       +47.29       +17.44       +17.44
hold, name_clk        +145.36      +145.36      +55.77       +55.77
hold, res_clk         +94.86       +94.86       +36.26       +36.26
hold, reg_clk         +60.44       +60.44       +19.44       +19.44
====================  ===========  ===========  ===========  ===========

Each of the ten endpoints that the reports list in every setup group but
reg_clk gains exactly the 91 ps by which the period grows, and each listed
hold endpoint keeps its slack. The worst setup path at SS is still
``u_front.name_accepted`` to ``u_table.names_in[31]``, and at FF
``name_valid`` to ``u_sched.free_q[43]``. The name and result ports keep
their absolute budgets (400 ps and 350 ps), so the 91 ps go to the paths
inside the top. The bounds that the constraints set to ``core_period``
(the crossings between core_clk and reg_clk, the lock crossing from ref_clk
and the reset inputs) grow by the same 91 ps. The reset path from
``reg_rst_n`` to ``res_valid`` must now arrive by 650 ps (the period less
the 350 ps output budget) in place of 559 ps, and the register port
crossing at ``u_regs.creq_wdata[14]`` has +692.04 ps at SS against
+601.04 ps. The reg_clk group does not change, because its period is 5 ns
at either core clock. Hold does not change, because a hold check compares
a launch and a capture at the same edge and the crossings and resets have
no hold check. The worst hold path is ``u_table.edge1_hi[7]`` to the scan
input of ``u_table.edge1_lo[6]`` at FF, +17.44 ps.

3. Check of the copy
====================

The target fails unless the top's functional constraints set
``core_period`` exactly once. It was seen to fail with
``FLAT_1GHZ_SOURCE`` pointed at a copy without that line and at a copy
with it twice:

.. code-block:: text

   flat timing at 1.0 ns: ../scratch/bad_sdc/millau_dnm_func.sdc sets core_period 0 times, not once
   flat timing at 1.0 ns: ../scratch/bad_sdc/millau_dnm_func.sdc sets core_period 2 times, not once

4. Not run or not checked
=========================

Only the functional mode was timed at 1.0 ns, because the shift mode does
not use ``core_period``. The sign-off command did not time release 2.0 at
1.0 ns, so the slack of each level on its own, slew, capacitance and the
clock checks were not judged at that period. The partitions are read flat
with the top's constraints, as in ``make flat-timing``, and their own
constraints were not read.
