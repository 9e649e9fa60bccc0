=============================================
Bank partition, sign-off at the frozen outline
=============================================

1. Run
======

The partition was built from a clean build folder at the outline derived at
RTL freeze (230 x 110.5 um) by ``make signoff``, and signed off whole with the
figures recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       17 figures were written
   SIGNOFF PASS dnm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Changes from bank_signoff_01
===============================

The outline shrank to the goal of 25,416 um2, the SRAM row stands back to
back from the west (run bank_place_03), the ports stand on the top 30 um of
the inner edge and the clock pin at 60 um, and the input budget is 350 ps
(run top_ports_01). An earlier whole run of the same layout failed only
``goals``, whose pending row was still listed, and ``record``, whose figures
were those of the first outline.

3. Result
=========

The main figures of the two whole runs are compared in the following table.

=====================================  ===============  ===============
Figure                                 bank_signoff_01  bank_signoff_02
=====================================  ===============  ===============
Outline (um)                           230 x 124        230 x 110.5
``die_area_um2``                       28,520           25,415
Utilization                            46.2%            51.9%
Setup, func SS (ps)                    +56.2            +65.6
Hold, func FF (ps)                     +16.3            +16.0
Placed cells                           10,808           11,182
Wire length (um)                       225,370          251,858
Power, TT (mW)                         39.35            39.31
Drop, VDD and VSS                      0.167%, 0.176%   0.138%, 0.139%
Lines and branches covered             100%, 100%       100%, 100%
Mutants caught                         30 of 30         30 of 30
DRC and router violations              0, 0             0, 0
=====================================  ===============  ===============

The drc deck ran on 258 of the die's windows, as the sign-off command
draws them, and left only the markers of the rules that stock blocks also
break. Power and drop rest on the SRAMs' typical views and stated loads, so
they are estimates.

4. Floorplan check
==================

The partition's floorplan check, which CI runs on the placed partition,
holds utilization to 52% within one point and prints the areas it counts.
On the placed database of this run and on a copy whose outline was set back
to the first outline it printed:

.. code-block:: text

   core area (um2)          25397.4
   cells and macros (um2)   13084.6
   utilization (%)          51.5
   floorplan check: PASS

   FAULT: die is 230.0 124.0 um, target 230.0 110.5
   FAULT: clock port at y = 79.5, target 60.0
   FAULT: 20 ports off the right edge span, first {l0_req_key[0] (229.958, 78.348)} ...
   floorplan check: FAIL (3 faults)

The make target passed the check's failure on to make only after it was
run with ``pipefail``, so CI's floorplan step had passed every input before.
