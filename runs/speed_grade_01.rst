=================================
Speed grade runs at divider 11
=================================

1. Runs
=======

Millau-DNM takes its core clock from the PLL at ``ref_clk`` times
``PLL_CTRL.div``, which is 10 after a power-on. The 1.1 GHz grade runs at
divider 11 (0.909 ns), which software sets by the divider sequence of the
interface specification, section 7.6. The harness ``tests/speed_grade_tb.sv``
checks that sequence and each kind of reset around it. It includes the held
testbench's reference model, scoreboard and port drivers unchanged, checks
every result against the model, and watches the pins of ``u_pll`` directly.
``make speed-grade`` compiles it with the RTL list of ``design.json`` and runs
each run in a process of its own in the simulator, with seed 1.

The four runs are described in the following table.

========================  ==================================================================
Run                       Content
========================  ==================================================================
``speed_divider``         Names stream while software writes divider 11 with reset 0 (ignored),
                          then reset with divider 11 (divider ignored), divider 11 with reset
                          held, and the release. The names in flight at the core reset must
                          return no result, and later names must match the model.
``speed_core_reset``      ``rst_n`` held low from mid-traffic through the whole sequence and
                          past lock, two ``rst_n`` resets at divider 11 in mid-traffic, and
                          pulses while the PLL is held and while it locks.
``speed_register_reset``  ``reg_rst_n`` during the reset write, with the PLL held at divider
                          11, while it locks, four times during core-side reads at divider 11,
                          and once with a request held through the reset.
``speed_both_resets``     Two power-ons at divider 11 in mid-traffic, with the divider
                          sequence to 11 before each.
========================  ==================================================================

Each run measures ``name_clk`` and ``res_clk`` over 500 cycles after every
change of divider and after the resets, to 2 ps on the mean and 5 ps on each
cycle. Each reset ends with an access in the first cycle after it, on the name
port and on the register port. The register access reads ``PLL_CTRL`` or a
core-side register. After a core
reset no beat may be taken at the first two rising edges of ``name_clk``, and
one must be taken by the fourth. After a power-on the PLL reset pin must stay
asserted from the first ``reg_clk`` edge until at least 16 ``reg_clk`` cycles
after ``reg_rst_n`` rises, and fall by the 19th. Every move of the divider pin
must come while the PLL reset pin is already asserted. These runs cover the
speed grade review's case of a both-domain reset at divider 11 (DR-15).

2. Results
==========

The results on the RTL of commit e9384e3 are given in the following table.
Time is the wall time of the run, simulated time is where the run ended, and
dropped names are those in flight at a core reset, none of which returned a
result.

========================  ======  ========  =========  =====  =======  =======
Run                       Result  Time (s)  Simulated  Names  Results  Dropped
========================  ======  ========  =========  =====  =======  =======
``speed_divider``         pass    2.0       20.9 us    813    796      17
``speed_core_reset``      pass    1.7       24.4 us    1,571  1,482    89
``speed_register_reset``  pass    1.6       22.0 us    1,177  1,158    19
``speed_both_resets``     pass    2.9       53.8 us    1,323  1,248    75
========================  ======  ========  =========  =====  =======  =======

The whole target took 8.7 s. After each divider sequence to 11, both
forwarded clocks measured 0.9100 ns on every cycle, because the PLL model
rounds its half period to 455 ps. At divider 10 they measured 1.0000 ns.
``PLL_CTRL`` read 0x00000B00 at divider 11 and 0x00000A00 after each
power-on. After each core reset the first beat was taken at the fourth rising
edge after ``rst_n`` rose, the latest that the interface specification allows
(sections 2.4 and 7.2). The first core-side access after a core reset ended
with ``reg_err``. After each power-on the PLL reset pin fell at the 19th rising
edge of ``reg_clk`` after ``reg_rst_n`` rose.

3. Divider move at a power-on
=============================

On the RTL of commit b36f442, whose register port is that of release 1.1,
``speed_both_resets`` fails. In a power-on from divider 11, ``PLL_CTRL`` took
its reset value and the PLL reset pin rose at the same edge of ``reg_clk``,
the first after both reset pins fall. The divider pin therefore moved from 11
to 10 in the same instant that the PLL reset pin rose:

.. code-block:: text

   ERROR at 19313.801 ns: PLL divider moved to 10 at 19313.800 ns, the instant the PLL reset pin rose, so the PLL was not yet held
   ERROR at 36648.801 ns: PLL divider moved to 10 at 36648.800 ns, the instant the PLL reset pin rose, so the PLL was not yet held

The divider may change only while the PLL is held in reset (integration
notes, section 4). The two pins come from flops on one clock edge, so in the
layout either can arrive first, and the PLL can see divider 10 for a moment
while it still runs. At divider 10 the power-on leaves the divider as it is,
which is why release 1.1 never showed it. The PLL model's own check reads the
reset pin in the instant of the move, and passed only because the simulator
had already updated the reset pin.

Commits 3295a22 and e9384e3 keep the divider and the bypass until the PLL
reset pin is asserted: at a power-on they take their reset values at the
edge after the one that raises the pin (interface specification, section
7.7, and design review, section 8). The run's power-on
check now expects the divider at 10 from the second edge. The results before
and after are given in the following table.

==============  =======  ==========  ==============  ==============
RTL             divider  core reset  register reset  both resets
==============  =======  ==========  ==============  ==============
b36f442         pass     pass        pass            fail, 2 errors
e9384e3         pass     pass        pass            pass
==============  =======  ==========  ==============  ==============

4. Runs seen to fail
====================

Each run was seen to fail on a copy of the RTL with one fault. The copies
were made in the build folder and selected with ``SPEED_GRADE_RTL`` (for
example ``make speed-grade SPEED_GRADE_RTL=build/faults/divider_any_write``).
The two faults that only ``speed_both_resets`` can see were made again on the
RTL of commit e9384e3, which passes that run, so that the fault alone fails
it. The faults and the runs
that failed on them are given in the following table.

==============================  ===================================================  ==========================
Fault                           Edit                                                 Runs that failed
==============================  ===================================================  ==========================
``divider_any_write``           ``dnm_regs`` takes ``PLL_CTRL.div`` on every write   ``speed_divider``,
                                                                                     ``speed_both_resets``
``core_reset_clears_ctrl``      ``u_regs`` gets ``reg_por | ~rst_n`` as its          ``speed_core_reset``,
                                power-on reset                                       ``speed_both_resets``
``register_reset_clears_ctrl``  the PLL control state and ``PLL_CTRL`` are reset     ``speed_register_reset``,
                                by the register reset too                            ``speed_both_resets``
``divider_initial_value``       the divider gets 10 from an initial value and        ``speed_both_resets``
                                keeps its value in a power-on
``short_power_on_hold``         the power-on hold counts 4 ``reg_clk`` cycles        ``speed_both_resets``
                                instead of 16
==============================  ===================================================  ==========================

On ``divider_any_write``, ``speed_divider`` failed at the write of divider 11
with reset 0:

.. code-block:: text

   ERROR at 17838.801 ns: PLL divider moved to 11 at 17838.800 ns while the PLL runs
   ERROR at 17840.210 ns: core clock period 0.910 ns, expected 1.000 ns
   ERROR at 17851.300 ns: register 0x004 reads 0x00000b00, expected 0x00000a00 (mask 0xffffffff)

On ``core_reset_clears_ctrl``, ``speed_core_reset`` failed at its first core
reset, which stopped the core clock:

.. code-block:: text

   ERROR at 17871.300 ns: core clock stopped for 8.0 ns
   BENCH FAIL core clock stopped for 1003 ns (rst_n held from mid-traffic through the sequence) (at 18866.300 ns, 1 earlier errors)

On ``register_reset_clears_ctrl``, ``speed_register_reset`` failed at the
reset during the reset write and at every register reset after it:

.. code-block:: text

   ERROR at 17911.300 ns: register reset during the reset write: PLL pins rst 0 div 10, expected rst 1 div 10
   ERROR at 18021.300 ns: register 0x004 reads 0x00000a00, expected 0x00000b01 (mask 0xffffffff)
   ERROR at 18366.800 ns: after the register resets in the sequence: PLL pins rst 0 div 10, expected rst 0 div 11
   ERROR at 18368.300 ns: core clock period 1.000 ns, expected 0.909 ns

On ``divider_initial_value`` on commit e9384e3, ``speed_both_resets`` failed
at the first power-on:

.. code-block:: text

   ERROR at 19313.900 ns: PLL divider 11 while held in the power-on reset
   ERROR at 19356.300 ns: power-on at divider 11, register-domain access first: read of 0x004 gave 0x00000b00, err 0, expected 0x00000a00
   ERROR at 19366.300 ns: register 0x004 reads 0x00000b00, expected 0x00000a00 (mask 0xffffffff)

On ``short_power_on_hold`` on commit e9384e3, ``speed_both_resets`` failed at
each power-on:

.. code-block:: text

   ERROR at 19313.900 ns: PLL reset pin low 7 reg_clk cycles after reg_rst_n rose (reg_rst_n 1), to be held for 16

Four more faults were tried, and no run failed on them. They are the front
end's ``name_ready`` without its reset term, the front end reset from the
unsynchronized reset condition, a register port that starts an access while
its domain is in reset, and a core-side access issued while the core is in
reset. Reading the RTL suggests that other terms keep the behaviour at the
ports the same in each case, but this was not examined further, and the four
are not counted here.

5. Not run or not checked
=========================

The following was not run or not checked:

* Only the RTL was simulated, with the behavioural PLL model, so the periods
  are the model's to 1 ps and no netlist was run.
* ``make speed-grade`` uses seed 1. Seeds 2 to 7 were run by hand on the RTL
  of commit b36f442 and on a copy with another fix of section 3 (the PLL
  reset pin also asserted by the power-on reset), with the same results as
  above, and not on commit e9384e3.
* The harness was not tried in Verilator, which sign-off uses for the bench.
* ``test_mode``, scan and the PLL bypass are left at 0, because the speed
  grade does not change them.
* No instant is fixed at which the PLL reset pin rises in a power-on, so the
  hold check starts at the first ``reg_clk`` edge after both pins fall. The
  divider check finds the fault of section 3.
* No bound is set on how soon ``name_ready`` rises after the clear sweep.
  The check is only that no name is taken within 258 cycles of lock.
* After a register reset the name port is checked only through the traffic.
  No name may be dropped and every result must match the model, but
  ``name_ready`` is not checked cycle by cycle.
* The runs are not in the bench list of ``design.json``, which the held
  testbench fixes. CI runs them with ``make speed-grade``.
