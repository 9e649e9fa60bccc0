==========================================
Top sign-off 01: whole runs to RTL freeze
==========================================

1. Runs
=======

The top was rebuilt from a clean build folder with the partition of run
bank_signoff_01, and the sign-off command ran on it whole four times. Each
run's failures led to the fix that the next run was made with. The last run
is the one that the RTL freeze and the figures of the plan rest on.

2. Netlist name clash (run a)
=============================

The first whole run read no netlist of the routed top. Its log gave::

    ERROR: Cannot add cell `\clock_trunk_east' because a signal with the
    same name was already created

The clock script named each trunk buffer and its output net alike, which the
database allows and a Verilog reader does not. The rtl, structure, crossings,
equiv, power, ir and gatesim checks stopped on it, and parasitics missed
the two trunk nets. The nets are now ``clock_east_trunk`` and
``clock_west_trunk``, and the final stage stops with FLW-18 on any cell that
shares a net's name. That check was seen to fail on the old database
(``2 cells share a net's name: clock_trunk_west clock_trunk_east``).

3. Crossings and static drop (run b)
====================================

With the netlist read, 26 checks passed and two failed.

The crossings check found 115 crossings that no entry covered, and failed the
single entry that listed the reset pins as synchronized signals::

    logic ahead of u_resets.u_core_sync.meta joins u_pll.lock,
    u_regs.pll_state[0], u_regs.pll_state[1] and can glitch
    reg_rst_n to u_regs.ack_q: stage 1 of 2 (u_regs.ack_q) must feed one
    flip-flop of its own clock and nothing else

Two causes were found by reading the netlist and the timer's paths.

* The stop request, the realign request and the power-on request were each
  decoded from two state bits right ahead of a synchronizer. The stop request
  could pulse low while its state passed from 01 to 10, with the lock high,
  so the core reset synchronizer could see a short release. Each request is
  now bit 0 of its state encoding, with the same cycle timing.
* Synthesis built the reset synchronizer's test bypass
  (``test_mode ? rst_in_n : stable``) as an OA222 with a redundant consensus
  term, in which the raw reset pin stayed a live input under
  ``test_mode = 0``. The timer then traced ``rst_n`` through it to every
  register of the domain. The bypass is now a kept AND gate, so case analysis
  stops the reset pin there.

The configuration now lists each crossing scheme in use: the reset pins into
the three reset synchronizers, the stop request and the lock into the core
reset synchronizer (each gating the other, with the reason that the lock
falls only while the request is high), the handshake bits, the held request
and response words, and the scan inputs in func mode. The rerun of the check
on the old netlist failed as above, and on the new netlist passed 9 of 9
items.

The ir check read more than the top's 1.5% share on both rails::

    fail drop/VDD: 2.2221 % (at most 1.5), 15.6 mV at u_sched.u_ctx3.u_macro
    fail drop/VSS: 2.4826 % (at most 1.5), 17.4 mV at u_sched.u_ctx3.u_macro

The cells around the register files dropped 2 to 4 mV. The register files are
8.36 um wide, so the spine's M5 straps crossed each of their M4 supply bars
only once, and a file's whole current ran along thin M4. The files now have a
macro grid of their own, with M5 straps 1.08 um apart. VDD then passed, and
VSS failed at the PLL::

    fail drop/VSS: 1.8843 % (at most 1.5), 13.2 mV at u_pll

The core mesh on M8 and M9 had been kept out of the PLL's whole 50 um
keep-out, so the PLL's 4 mA of ground current left through two short M9
straps and one M8 strap. The mesh now stops only at the PLL itself.

4. Results (runs c and d)
=========================

Run c passed every check but levels, because the partition's passing run
was older than the RTL change (the partition's bench is the top's). The
partition was signed off again (bank_signoff_01), and run d followed.

The figures before and after the fixes are given in the following table.

==============================  ================  ================
Figure                          Run b             Runs c and d
==============================  ================  ================
crossings                       fail              pass, 9 items
static drop, VDD                2.22%             1.07%
static drop, VSS                2.48%             1.26%
setup slack, func SS (ps)       +120.3            +58.6
hold slack, FF (ps)             +13.5             +10.9
flat timing func SS setup (ps)  +86.6             +47.4
flat timing func FF hold (ps)   +17.6             +16.6
synthesized cells               20,118            20,051
power (mW)                      211.02            211.01
==============================  ================  ================

The new synthesis moved the worst setup path, and flat timing still meets in
every session (shift: +611.0 ps setup, +16.6 ps hold). The sign-off
command's slack times the partitions by their Liberty views, and flat timing
(``make flat-timing``) reads both netlists with their parasitics.

Some lines of run d's report::

    PASS  crossings    9 of 9 items passed
    PASS  ir           3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

5. Not checked
==============

The crossing of the scan inputs in func mode is taken on its reason and not
verified by the command. The SRAM and PLL powers rest on their Liberty views
and the plan's loads, so the drops are estimates. The partition port budgets
stay over budget by the project's estimate (-51.3 ps at 30 ports), while
flat timing meets.
