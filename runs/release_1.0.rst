=============
Release 1.0
=============

1. Run
======

Release 1.0 was made from commit 9177173 in an empty build folder. ``make
signoff`` ran to the end and built both levels to GDS, signed each off
whole, and ran flat timing, the PLL check and the project's checks. Then
``signoff run --release`` ran at both levels on the same layouts, and ``make
handoff`` gathered the hand-off views. The layouts and the sign-off figures
are those of runs bank_signoff_02 and top_signoff_02, and every recorded
figure matched ``runs/signoff.csv`` within the record check's 2%.

2. Verdicts
===========

The verdict lines of the steps were:

.. code-block:: text

   make signoff
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     flat timing: every session passed
     [INFO FLW-0067] PLL conditions met
     project checks: 8 passed, 0 failed
     5 passed, 0 failed
   signoff run signoff/dnm_bank.toml --release
     SIGNOFF PASS dnm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/millau_dnm.toml --release
     SIGNOFF PASS millau_dnm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make handoff
     partition view ports: PASS (0 disagreements)
     hand-off: PASS (21 files in build/handoff, manifest.csv)

3. Figures
==========

The flat timing sessions gave the slacks in the following table.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +65.66      +50.28
func    FF      +316.94     +17.53
shift   SS      +679.88     +50.28
shift   FF      +856.44     +17.53
======  ======  ==========  =========

The PLL check and the project's checks gave the figures in the following
table.

====================================  ==========================================  ===============
Check                                 Result                                      Limit
====================================  ==========================================  ===============
nearest cell to the PLL               10.000 um (``u_act1``), no net over the PLL  10 um
PLL load                              ``clock_root/A`` at 12.54 um, 14.1 ps       15 um, 25 ps
reference slew at the PLL             15.1 ps                                     40 ps
partition utilization                 51.95%                                      52%
SLVT share                            7.34%                                       25%
channels between partitions           4.700 um                                    10 um
spine density                         67.3%                                       70%
partition port budgets                960 ports, worst slack +74.2 ps             0
four-state reset                      12,450 samples, none unknown                none unknown
scan shift                            2 partition and 12 top chains, each exact   1,500 flops
====================================  ==========================================  ===============

The sign-off figures of both levels are those of the records of runs
bank_signoff_02 and top_signoff_02: setup +65.6 ps and +89.9 ps at SS, hold
+16.0 ps and +17.7 ps at FF, static drop 0.139% and 1.42% (from the bumps),
die areas 25,415 and 124,745 um2, and 30 of 30 mutants caught at both
levels. ``make signoff`` took 16 minutes, the release runs 5 and 9 minutes
and the hand-off 10 seconds on 15 cores.

4. Open
=======

Nothing is listed in ``signoff/pending``. Power, static drop and paths
through the spine's SRAMs rest on typical-only SRAM views and on the PLL's
written views, so they are estimates, and the top's drop is 0.08 points
under its share. The GDS holds filler cells but no metal fill, and the
kit's SRAMs and the PLL are empty cells in it.
