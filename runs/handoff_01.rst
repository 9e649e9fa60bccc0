==================
Hand-off views
==================

1. Run
======

``make handoff`` was run on the layouts of runs bank_signoff_02 and
top_signoff_02 (its collecting and checking steps, ``make handoff-views
handoff-check``), and then on copies of its output with one file spoiled at
a time. On the layouts as built it wrote 21 files and the manifest:

.. code-block:: text

   hand-off: port budgets written, estimate PASS (960 ports, worst slack 67.1 ps, 0 over budget, 0 unmatched)
   dnm_bank: 35 ports (19 buses, 256 bits) and 2 supplies, in .../dnm_bank.v, .../dnm_bank.lef and 3 Liberty views
   Instances in .../millau_dnm.v: u_bank0, u_bank1, u_bank2, u_bank3, 0 ports left unconnected in all
   partition view ports: PASS (0 disagreements)
   hand-off: PASS (21 files in OUT, manifest.csv)

2. Failing inputs
=================

Each spoiled copy made the target fail with exit status 2 and no manifest,
as given in the following table.

==================================================  =================================================================
Spoiled input                                       Failure
==================================================  =================================================================
pin ``l0_req_id[3]`` renamed in the partition LEF   ``l0_req_id: input [8:0] in ...v, input bits [0, 1, 2, 4, 5, 6,
                                                    7, 8] in ...lef`` and ``FAIL (2 disagreements)``
``tbl_we`` made an output in the partition LEF      ``tbl_we: input in ...v, output in ...lef``, ``FAIL (1
                                                    disagreement)``
``dnm_bank_tt.lib`` emptied                         ``partition view ports: FAIL (cannot run: .../dnm_bank_tt.lib is
                                                    empty)``
``millau_dnm_shift.sdc`` emptied                    ``hand-off: FAIL (.../millau_dnm_shift.sdc is empty)``
``pll_1g_ff.lib`` removed                           fails, no such file
the top's SPEF changed during the run               ``FAIL (build/millau_dnm/final.spef changed or differs from its
                                                    copy since the hand-off started; run it again)``
a line the budget step cannot read                  ``FAIL (...: line not read: u_bank9 ...)``
a top older than the partition's views              ``FAIL (the top was built before the partition's current views
                                                    ...; redo the top's layout)``
==================================================  =================================================================

3. Findings
===========

Three points came out of these runs and were fixed. The top's stages did
not depend on the content of the partition's views, so a top could stand on
an older partition: the top's stage stamps now hash them, and the GDS merge
depends on the partition's GDS. The PLL's LEF did not carry its keep-out:
the hand-off writes the abstract with a 50 x 50 um footprint and the body at
its centre. The budget step read budgets of its own: it now reads the
partition's constraints, as the port budget check does.

The GDS holds filler cells in every row but no metal fill, because neither
the flow nor the kit's platform has a fill step, and the kit's SRAMs and the
PLL are empty cells. The kit's extraction rules hold one RC model, so one
SPEF a level serves SS, TT and FF, and the target fails if the rules ever
hold more. The whole target from a clean checkout is run in the release
record.
