======================================
Reset hazard runs of the register port
======================================

1. Runs
=======

The register port holds ``PLL_CTRL`` and drives the PLL pins from the
``reg_clk`` domain. A power-on reset (both reset pins low) asserts the PLL
reset pin at the first ``reg_clk`` edge and returns ``PLL_CTRL`` to
0x00000A00 at the next edge. The pin is then held until 16 ``reg_clk``
cycles after the register domain leaves reset (interface specification,
sections 7.4 and 7.7). Release 2.0 fixed three findings of the register port
review by reasoning alone (design review, section 8, R8-1, R8-4 and R8-5).
The harness ``tests/reset_hazards_tb.sv`` drives each case as the review
states it. It includes the held testbench's reference model, scoreboard and
port drivers through ``tests/dnm_device.svh``, as the speed grade runs do.
It checks every result against the model and watches the pins of ``u_pll``
directly. ``make reset-hazards`` runs each run in a process of its own in
the simulator, with seed 1.

The runs are described in the following table.

==========================  =======  ==================================================  ==================================================
Run                         Finding  Drives                                              Checks at each power-on
==========================  =======  ==================================================  ==================================================
``power_on_phases``         R8-1     ten power-ons with the PLL locked at divider 11,    PLL reset pin asserted after the first ``reg_clk``
                                     each 0.25 + 0.5k ns after a rising edge of          edge and the divider unchanged there, ``PLL_CTRL``
                                     ``reg_clk`` (k = 0 to 9)                            0x00000A00 after the second edge, divider 10 while
                                                                                         both pins are low, no divider move while the PLL
                                                                                         runs, pin held through the 18th edge after
                                                                                         ``reg_rst_n`` rises and released by the 19th, PLL
                                                                                         started at divider 10 without bypass, a
                                                                                         ``PLL_CTRL`` read in the first cycle after the
                                                                                         power-on reading 0x00000A00 without error, lock,
                                                                                         the clear sweep, both forwarded clocks at 1.0 ns
``power_on_after_release``  R8-1     ten power-ons after steps 1 to 3 of the divider     as ``power_on_phases``
                                     sequence, each -2.25 + 0.5k ns from the edge after
                                     the release write, at which the PLL reset pin
                                     falls, so five are first seen at that edge and
                                     five at the next
``register_release_last``   R8-4     two power-ons (from divider 10 and from 11) with    the write acknowledged without error after the
                                     ``rst_n`` rising 0.3 ns and ``reg_rst_n`` 0.2 ns    power-on reset has ended, ``PLL_CTRL`` reading
                                     before one ``reg_clk`` edge, the power-on           0x00000A01 with the PLL held, then steps 2 to 4,
                                     synchronizer's output forced low until 10 ps after  the sweep, both clocks at 0.909 ns and traffic.
                                     the edge that follows the register domain's         The pin checks are those above, without the
                                     release, and a ``PLL_CTRL`` write of 0x00000A01     release, since the write holds the PLL
                                     raised in the first cycle out of reset, or held
                                     from before the release
``scan_exit_power_on``      R8-5     scan capture with 0x00000B00, 0x00000A02 and        the pin checks above without the edge order, the
                                     0x00000B03 put into ``PLL_CTRL`` in turn, both      first read of 0x00000A00, lock, the sweep, both
                                     reset pins low at a falling edge of ``reg_clk``     clocks at 1.0 ns, then traffic against the model
                                     and ``test_mode`` falling at the next, one rising
                                     edge later
``scan_exit_core_reset``    R8-5     the same three values, left under ``rst_n`` alone   information only (section 3), then a power-on
                                     with ``reg_rst_n`` at 1                             checked as in ``power_on_phases``
==========================  =======  ==================================================  ==================================================

In simulation the power-on reset reaches every flop of the register port at
the same instant. The case of R8-1, where the divider's flop and the pin's
flop sample the reset on either side of one edge, therefore cannot occur.
The two R8-1 runs check instead the edge order that excludes it. The
divider must keep its value at the edge that asserts the pin, including the
edge at which the release write lets the pin fall. The R8-4 runs model the
power-on synchronizer resolving one edge late by a force on its output
(``u_resets.reg_por_n``). The RTL has no scan chains, so the value shifted
into ``PLL_CTRL`` is modelled by forcing ``ctrl_div``, ``ctrl_bypass`` and
``pll_state`` for 10 ps, after which they keep it. In capture, a read of
``PLL_CTRL`` confirms each value before the exit.

2. Results on the design
========================

The results on the RTL of commit a758389 (release 2.0) are given in the
following table. Time is the wall time of the run, and simulated time is
where the run ended.

==========================  ===========  ========  =========  =====  =======
Run                         Result       Time (s)  Simulated  Names  Results
==========================  ===========  ========  =========  =====  =======
``power_on_phases``         pass         1.7       39.6 us    352    352
``power_on_after_release``  pass         1.8       34.7 us    355    355
``register_release_last``   pass         1.7       36.0 us    473    473
``scan_exit_power_on``      pass         2.1       51.5 us    575    575
``scan_exit_core_reset``    information  2.6       58.1 us    485    485
==========================  ===========  ========  =========  =====  =======

The whole target took 10.2 s. Seeds 2 and 3 were also run by hand, with the
same results. At all 26 power-ons that release the PLL, the pin fell at the
19th rising edge of ``reg_clk`` after ``reg_rst_n`` rose, with divider 10
and bypass 0. The first access read 0x00000A00 without error. Both
forwarded clocks measured 1.0000 ns on every cycle after each power-on, and
0.9100 ns at divider 11, which is the PLL model's rounding of 0.909 ns. In
``power_on_after_release`` the pin was still asserted at the five power-ons
before the edge and had fallen at the five after it:

.. code-block:: text

   power-on -0.250 ns from the edge after the release write at divider 11: PLL reset pin 1 as both pins fell, release write taken at 17623.800 ns
   power-on +0.250 ns from the edge after the release write at divider 11: PLL reset pin 0 as both pins fell, release write taken at 18613.800 ns

In ``register_release_last`` the power-on reset ended one edge after the
register domain left reset. The write of step 1 was acknowledged three edges
after that, once the PLL was held:

.. code-block:: text

   reg_rst_n last, PLL_CTRL write raised in the first cycle out of reset: register domain out of reset at 13643.800 ns, power-on reset ended at 13648.810 ns, write acknowledged at 13663.800 ns, err 0
   reg_rst_n last at divider 11, PLL_CTRL write held through the power-on: register domain out of reset at 24558.800 ns, power-on reset ended at 24563.810 ns, write acknowledged at 24578.800 ns, err 0

3. Scan capture left under a core reset
=======================================

The design review's contrasting case, which the interface specification
(section 7.5) does not allow, gave what is listed in the following table.
It is information and not a fault of the design.

==========  ==================================  =============  ===============  ==========
Shifted in  PLL as ``test_mode`` fell           ``PLL_CTRL``   ``PLL_STATUS``   Core clock
==========  ==================================  =============  ===============  ==========
0x00000B00  started at divider 11, no bypass    0x00000B00     0x00000001       0.910 ns
0x00000A02  started at divider 10, bypassed     0x00000A02     0x00000001       10.0 ns
0x00000B03  held in reset, bypassed             0x00000B03     0x00000002       10.0 ns
==========  ==================================  =============  ===============  ==========

The shifted value stays in ``PLL_CTRL`` and drives the PLL, which starts at
whatever divider was shifted in, or stays bypassed or held. This is the case
of R8-5. Under a power-on the same three values gave 0x00000A00 and divider
10 (section 2).

4. Faulty copies
================

Each copy is the folder ``rtl/`` copied into the build folder with one
change to ``dnm_regs.sv``, and is run with ``RESET_HAZARDS_RTL`` (for example
``make reset-hazards RESET_HAZARDS_RTL=build/faults/release_1.1_port``). The
copies are given in the following table.

==========================  =========================================================================
Copy                        Change to ``rtl/dnm_regs.sv`` of commit a758389
==========================  =========================================================================
``release_1.1_port``        the file of release 1.1 (``git show d5056e7:rtl/dnm_regs.sv``)
``registered_por_removed``  ``if (reg_por_q && pll_rst_q)`` becomes ``if (pll_rst_q)``, so the
                            divider and bypass follow the power-on reset itself (the R8-1 fix out)
``por_wait_removed``        ``!reg_por &&`` taken out of ``start``, so an access does not wait for
                            the power-on reset to end (the R8-4 fix out)
``power_on_keeps_ctrl``     the power-on's assignments of ``ctrl_bypass`` and ``ctrl_div`` removed,
                            and both declared with initial values 0 and 10
``power_on_keeps_bypass``   only the power-on's assignment of ``ctrl_bypass`` removed, and
                            ``ctrl_bypass`` declared with initial value 0
==========================  =========================================================================

The results are given in the following table, with the errors that each
failing run reported. A hang is the driver's limit of 200 ``reg_clk``
cycles for an acknowledge.

==========================  ===================  ======================  ======================  ====================  ====================
Copy                        power_on_phases      power_on_after_release  register_release_last   scan_exit_power_on    scan_exit_core_reset
==========================  ===================  ======================  ======================  ====================  ====================
``release_1.1_port``        fail, 20             fail, 15                fail, hang              pass                  fail, 3
``registered_por_removed``  pass                 fail, 5                 pass                    pass                  fail, 1
``por_wait_removed``        pass                 pass                    fail, hang              pass                  information
``power_on_keeps_ctrl``     fail, over 15,000    fail, over 15,000       fail, 4                 fail, over 22,000     fail, over 21,000
``power_on_keeps_bypass``   pass                 pass                    pass                    fail, over 10,000     fail, over 10,000
==========================  ===================  ======================  ======================  ====================  ====================

On release 1.1's port, the divider takes 10 at the first edge of every
power-on. With the PLL running it moves in the instant that the pin rises
(DR-15). After the release write, at the five phases before the edge, it
moves while the pin is still asserted, in the edge at which the pin would
otherwise fall:

.. code-block:: text

   ERROR at 14168.801 ns: PLL divider moved to 10 at 14168.800 ns, the instant the PLL reset pin rose (power-on 0.250 ns after a rising edge of reg_clk at divider 11)
   ERROR at 14168.900 ns: power-on 0.250 ns after a rising edge of reg_clk at divider 11: PLL divider 10 after the first reg_clk edge of the power-on, the edge that asserts the PLL reset pin, expected 11
   ERROR at 17638.900 ns: power-on -0.250 ns from the edge after the release write at divider 11: PLL divider 10 after the first reg_clk edge of the power-on, the edge that asserts the PLL reset pin, expected 11

The write of ``register_release_last`` is taken while the power-on reset
still holds the PLL control. The write is ignored, and the port waits for a
PLL stop that never comes:

.. code-block:: text

   BENCH FAIL register access at 0x004 was not acknowledged within 200 cycles (at 14656.300 ns, 0 earlier errors)

Release 1.1's port passes ``scan_exit_power_on``. Its power-on returns
``PLL_CTRL`` to its reset value one edge earlier than release 2.0's, while
``test_mode`` still holds the PLL. The fix of R8-5 is the exit rule of the
interface specification, section 7.5, and changed no line of the RTL. No
change to the RTL takes it out. The run without the fix is the exit under a
core reset alone of section 3. The run was therefore seen to fail on the two
copies in which the power-on leaves the shifted value in place. On
``power_on_keeps_ctrl`` it failed at the first exit:

.. code-block:: text

   ERROR at 13668.900 ns: capture left under a power-on with 0x00000b00 in PLL_CTRL: PLL divider 11 at reg_clk edge 2 of the power-on, expected 10
   ERROR at 13711.300 ns: capture left under a power-on with 0x00000b00 in PLL_CTRL, first access: read of 0x004 gave 0x00000b00, err 0, expected 0x00000a00
   ERROR at 13788.900 ns: capture left under a power-on with 0x00000b00 in PLL_CTRL: PLL started at divider 11 with bypass 0 after the power-on

On ``power_on_keeps_bypass`` it failed at the second exit:

.. code-block:: text

   ERROR at 25651.300 ns: capture left under a power-on with 0x00000a02 in PLL_CTRL, first access: read of 0x004 gave 0x00000a02, err 0, expected 0x00000a00
   ERROR at 25728.900 ns: capture left under a power-on with 0x00000a02 in PLL_CTRL: PLL started at divider 10 with bypass 1 after the power-on

On ``registered_por_removed``, ``power_on_after_release`` failed at exactly
the five phases before the edge after the release write, one line each:

.. code-block:: text

   ERROR at 13673.900 ns: power-on -2.250 ns from the edge after the release write at divider 11: PLL divider 10 after the first reg_clk edge of the power-on, the edge that asserts the PLL reset pin, expected 11
   ERROR at 17628.900 ns: power-on -0.250 ns from the edge after the release write at divider 11: PLL divider 10 after the first reg_clk edge of the power-on, the edge that asserts the PLL reset pin, expected 11

Its other failure is the checked power-on after the exit with 0x00000B03,
where the PLL was held as well. On ``por_wait_removed``,
``register_release_last`` hung as on release 1.1's port, at 14651.3 ns.

5. Not run or not checked
=========================

The following was not run or not checked:

* Only the RTL was simulated, with the behavioural PLL model. No netlist was
  run, and no timing of the power-on reset's paths was measured.
* The window of R8-1, where two flops see the reset on either side of one
  edge, is not modelled. The runs check the edge order that excludes it.
* The PLL model's own check of a divider change while the PLL runs never
  fired, also on the faulty copies. It reads the reset pin in the same
  instant as the move, and the simulator had already raised the pin. The
  harness's own check of the pins found every such move.
* Only the two synchronizer releases of R8-4 were modelled, with the
  power-on synchronizer one edge late. The reverse order is the normal case
  of a release with ``rst_n`` last and was not forced.
* The shifted values were put into ``PLL_CTRL`` alone. The PLL reset pin's
  flop and the hold counter were left as the power-on and test mode set
  them, and the power-on that spans one edge (R8-2) was not run.
* ``make reset-hazards`` runs seed 1. Seeds 2 and 3 were run by hand on the
  design only.
* The harness was not tried in Verilator, and the runs are not in the bench
  list of ``design.json``. CI runs them with ``make reset-hazards``.
