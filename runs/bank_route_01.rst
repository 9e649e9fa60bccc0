==================================
Bank partition, first routing
==================================

1. Run
======

The partition was taken from the clock tree (bank_cts_01) through global
routing with repair, detailed routing and fill, then extracted and timed at
SS and FF. Global routing left one gcell edge over its adjusted capacity,
with free tracks, and the detailed router ended with no violation.

2. Cause
========

Repair on global routes aimed at 15 ps of hold and read +15.3 ps at FF, but
the extracted layout gave +2.3 ps. The worst path runs from a request port
through two hold buffers into the tag register:

.. code-block:: text

   129.14  129.14   clock network delay (propagated)
     5.57  134.72 v l0_req_key[34] (in)
    26.77  161.49 v hold1811/Y (BUFx4_ASAP7_75t_R)
    16.64  178.13 v hold1812/Y (BUFx4_ASAP7_75t_R)
           175.90   data required time
             2.26   slack (MET)

The layout tool's estimates went by the platform's wire values, which give
the wires more delay than extraction does, so hold read better and setup
worse on global routes than on the routed layout. That leaves less than the 4 to 6 ps
that flat timing at the top takes from hold inside the partition.

3. Fix
======

A hold margin of 30 ps on global routes closed the gap, at the price of
1,960 hold buffers in that stage alone. Instead, the estimates now follow the
kit's extraction rules (a setting of the tool's own, in the tool layer), and
repair on global routes aims at 20 ps of hold.

4. Result
=========

The three settings are compared in the following table. The hold and setup
figures after routing are from the flow's own extraction.

======================================  ==========  ==========  ===========
Figure                                  Values      Margin 30   Rules
======================================  ==========  ==========  ===========
Hold margin on global routes (ps)       15          30          20
Hold buffers added on global routes     432         1,960       525
Hold WNS at FF, global routes (ps)      +15.3       +30.0       +20.0
Hold WNS at FF, extracted (ps)          +2.3        +10.8       +11.2
Setup WNS at SS, extracted (ps)         +61.4       +29.5       +66.4
======================================  ==========  ==========  ===========

With the rules and a margin of 15 ps, hold came out at +11.7 ps after 302
buffers. The margin of 20 ps keeps about 5 ps more in hand against the
estimates, which still read hold 4 to 8 ps better than extraction.

5. Not checked
==============

The sign-off checks did not run on this layout. It had no antenna check of
substance, since the kit's technology LEF has no antenna rules.
