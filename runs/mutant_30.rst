=====================================
Mutant 30: full buckets in every copy
=====================================

1. Survivor
===========

Each bank partition reads two 8-entry buckets per lookup, one in each
channel, and corrects every entry of a bucket before the tag compare. The
corrected bucket of a channel is ``corrected_data`` in ``dnm_bank_channel``,
declared as ``[BUCKET_ENTRIES][EDGE_DATA_BITS]`` with 57 data bits, so bit
404 is entry 7, data bit 5. Data bit 5 is bit 4 of the stored tag (edge word,
Millau-DNM interface specification, section 4.2). The sign-off command's
mutant check at the top left this mutant alive:

.. code-block:: text

   survivor 30 (all): rtl/dnm_bank_channel.sv:219: u_bank1.u_channel0.corrected_data[404] stuck at 1

Among the held testbench's runs, ``table_update`` fills a shared bucket of
partition 0, channel 0, to all eight entries, and the planted-error sweep of
the ``ecc`` run fills one bucket in every partition and channel. In the
sweep, entry s holds one word in all eight places, and at seed 1 entry 7
carries tag 0x023E216, whose bit 4 is 1. The sweep's hub edges at entry 7 of
a channel 0 bucket have tag bit 4 at 0 in partitions 0 and 2 and at 1 in
partitions 1 and 3. In the ``ecc`` run, entry 7 of ``u_bank1``, channel 0, is
therefore read only with data bit 5 at 1, where a stuck-at-1 fault changes no
result. These placements were read from a scratch copy of the testbench with
print statements added, which was not kept. All twelve runs of the held
testbench pass on a copy of the RTL with the fault in ``u_bank1`` alone
(section 3).

2. Full bucket runs
===================

The harness ``tests/full_buckets_tb.sv`` includes the held testbench's
reference model, table builder, scoreboard and port drivers unchanged. After
a power-on it writes a random ``HASH_SEED``, then picks one row in each of the
eight places (partition copies 0 to 3, channels 0 and 1) and fills that
bucket to all eight entries through the table port, with ``EDGE0``,
``EDGE1`` and ``ROW_CMD`` writes (interface specification, sections 4.4 and
6.4). The tag of every entry is chosen first and its key worked back through
the step hash, and each key gets its own parent through a hub edge from the
root. Each entry is looked up by name, once ending at its label and once
with a label ``z`` below it, which reaches an edge with a rule under the
entry's child. Every result is checked against the reference model.

The eight phases are given in the following table. Every phase rewrites all
eight buckets and looks up all 64 entries with both names (128 names).

======  ==========================================================================
Phase   Words in the full buckets
======  ==========================================================================
0       pattern 0: tag, child, rule, rule valid 1, wildcard = entry index bit 0
1       pattern 1: complement of pattern 0 in tag bits 23:0, child, rule and
        wildcard
2 to 7  pattern 0 with one change, kind (entry + phase) mod 6: kinds 0 to 3 set
        one of stored tag bits 27:24, kind 4 clears valid, kind 5 clears rule
        valid
======  ==========================================================================

Across the run every data bit of every entry therefore takes both values,
and the harness checks this from the words it wrote. It also checks, before
any name is sent, that the reference model sees each name as the phase means
it (a hit with the entry's rule, a hit without a rule, or a miss), so a change
of the table that breaks the coverage stops the run. A channel 1 key is
chosen so that its other bucket is never the full bucket of channel 0, which
holds the same tag and would win. No ECC error is planted, and at the end
``ECC_CORRECTED`` and ``ECC_UNCORRECTED`` must read 0.

``make full-buckets`` runs the harness in the simulator with seed 1.
``FULL_BUCKETS_RTL`` points the RTL list at another folder and
``FULL_BUCKETS_SEED`` sets the seed. CI runs it as ``ci-full-buckets``.

3. Results
==========

The results of the runs are given in the following table. Time is the wall
time of the target, and the simulated time is where the run ended. Each run
sent 1,024 names, 384 of them to a hit in a full bucket.

===========================================  =======  ========  =========  ======
RTL                                          Seed     Time (s)  Simulated  Errors
===========================================  =======  ========  =========  ======
unchanged                                    1        1.7       37.8 us    0
unchanged                                    2 to 5   1.3-1.8   37.8 us    0
fault in channel 0 of every copy             1        1.7       37.8 us    8
fault in channel 0 of ``u_bank1`` alone      1        1.7       37.8 us    2
fault in channel 0 of ``u_bank1`` alone      2 to 5   1.3-1.8   37.8 us    2 or 3
===========================================  =======  ========  =========  ======

The end of the passing run at seed 1 reads:

.. code-block:: text

   paths: 144 hub and lower edges, 144 rows written, at 18701.3 ns
   phase 7: 128 names, 884 register writes so far, at 37376.3 ns
   bank 1 channel 0 row 0x9d: 128 results checked, 48 on a hit in the full bucket
   1024 names sent, 1024 results checked, 0 errors, at 37791.3 ns
   FULL BUCKETS PASS

``make bench`` on the unchanged RTL passed all twelve runs in 26.9 s. The
held testbench and the new runs on each copy of the RTL are compared in the
following table.

===========================================  ================================  ============
RTL                                          Held testbench (12 runs)          full-buckets
===========================================  ================================  ============
unchanged                                    pass                              pass
fault in channel 0 of every copy             ``ecc,sweep_names`` fails (123    fail
                                             errors), others not run
fault in channel 0 of ``u_bank1`` alone      pass, all 12 runs                 fail
===========================================  ================================  ============

4. Failing lines
================

The fault was made in two copies of the RTL in the build folder, selected
with ``FULL_BUCKETS_RTL``. In the first, ``dnm_bank`` instantiates a copy of
``dnm_bank_channel`` as ``u_channel0`` in which ``corrected_data[7][5]`` is
tied to 1, so all four partition copies carry it. In the second,
``u_bank1`` alone instantiates a copy of ``dnm_bank`` with that channel, and
the other three keep the unchanged module. No parameter was added.

With the fault in every copy, entry 7 of channel 0 missed in every partition
at seed 1:

.. code-block:: text

   ENTRY FAIL phase 1 bank 0 channel 0 row 0xd7 entry 7: got rule 0 matched 0, expected rule 947 matched 1
   ENTRY FAIL phase 1 bank 1 channel 0 row 0x9d entry 7: got rule 0 matched 0, expected rule 947 matched 1
   ENTRY FAIL phase 1 bank 2 channel 0 row 0x9b entry 7: got rule 0 matched 0, expected rule 947 matched 1
   ENTRY FAIL phase 1 bank 3 channel 0 row 0x65 entry 7: got rule 0 matched 0, expected rule 947 matched 1
   BENCH FAIL 8 errors (at 37786.300 ns, 8 earlier errors)

With the fault in ``u_bank1`` alone, only that partition missed:

.. code-block:: text

   ERROR at 23248.300 ns: result mismatch
       got      tag c054361f action 00000000 rule 0 matched 0 wildcard 0 ecc 0 name_err 0
       expected tag c054361f action ac8f99da rule 947 matched 1 wildcard 0 ecc 0 name_err 0
   ENTRY FAIL phase 1 bank 1 channel 0 row 0x9d entry 7: got rule 0 matched 0, expected rule 947 matched 1
   ENTRY FAIL phase 1 bank 1 channel 0 row 0x9d entry 7: got rule 0 matched 0, expected rule 3015 matched 1
   BENCH FAIL 2 errors (at 37786.300 ns, 2 earlier errors)

At seed 1 entry 7 of pattern 0 has tag bit 4 at 1, so the complement phase
fails. At seed 5 the bit is 0, and phases 0 and 4 fail instead:

.. code-block:: text

   ENTRY FAIL phase 0 bank 1 channel 0 row 0xfa entry 7: got rule 0 matched 0, expected rule 1870 matched 1
   ENTRY FAIL phase 0 bank 1 channel 0 row 0xfa entry 7: got rule 0 matched 0, expected rule 3014 matched 1
   ENTRY FAIL phase 4 bank 1 channel 0 row 0xfa entry 7: got rule 0 matched 0, expected rule 3014 matched 1

The harness's own checks were each seen to fail once on a scratch copy of
it. Without phase 1, the check of both values reported tag bits 23:0, the
child, the rule and the wildcard flag of every entry. With every entry taken
as a hit, the check of the model's view stopped the run at the first entry
of phase 2.

5. Not run or not checked
=========================

The following was not run or not checked:

* The sign-off command's mutant check was not run again. It runs the held
  testbench only, whose bench list in ``design.json`` is fixed, so it still
  counts mutant 30 as a survivor.
* Only the RTL was simulated, and no netlist.
* The harness was built with the simulator's Verilator interface and passed
  on the unchanged RTL at seed 1 (1 s), and failed with the same two lines
  on the ``u_bank1`` copy. Sign-off does not run it.
* ``make full-buckets`` uses seed 1. Seeds 2 to 5 were run by hand.
* All eight places hold the same words in a phase, at rows drawn at random,
  so two places at the same row would not show a lookup that reads the wrong
  partition. The held testbench's other runs cover the bank select.
* Every word is a clean codeword, so the correction of a single error in a
  full bucket is left to the ``ecc`` run.
* The harness assumes 8 entries a bucket, the hardened value, and was not
  run at 4.
* No other mutant was tried.
