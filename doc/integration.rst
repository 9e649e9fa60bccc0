.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating Millau-DNM into the gateway chip
.. ----------------------------------------------------------------------------

============================
Millau-DNM integration notes
============================

Millau-DNM is a hard block of 552 x 253 um, notched at mid-south for the flow
action engine, with one matcher per packet pipeline. It contains its own PLL
and four placements of the bank partition. The design is specified in the
Millau-DNM design specification and its ports in the Millau-DNM interface
specification.


----------------------------------------------------------------------------
1 Supplies and bumps
----------------------------------------------------------------------------

The supplies are given in the following table.

==========  =======  ===============================================================
Supply      Voltage  Connection
==========  =======  ===============================================================
``VDD``     0.7 V    bumps on the M8 and M9 mesh, 16 um pads 50 um apart in each rail
``VSS``     0 V      as ``VDD``
``VDDPLL``  0.7 V    one dedicated bump above the PLL, 4 mA
==========  =======  ===============================================================

The bumps are the feed points of the IR analysis. The block's share of the
static drop is 2% on each supply, measured from the bumps.


----------------------------------------------------------------------------
2 PLL
----------------------------------------------------------------------------

The PLL ``pll_1g`` is the clocking team's macro. Its views in ``macros/``
(LEF, Liberty at three corners and a simulation model) are written from the
figures in the following table, and are replaced by the clocking team's views
when those are delivered.

==========================  ================================================
Item                        Figure
==========================  ================================================
size                        30 x 30 um
keep-out                    no cells within 10 um, no signal routing over it
supply                      ``VDDPLL``, 0.7 V, 4 mA (2.8 mW)
output                      one load within 15 um, transition under 25 ps
reference                   ``ref_clk`` 100 MHz, transition under 40 ps
source latency              50 ps
jitter                      15 ps
multiplication              by ``div``, 10 for 1.0 GHz
lock                        32 ``ref_clk`` cycles after reset is released
==========================  ================================================

The divider may change only while the PLL is held in reset. The block
enforces this through ``PLL_CTRL``.


----------------------------------------------------------------------------
3 Clocks and port budgets
----------------------------------------------------------------------------

The neighbours are clocked by the block's forwarded clocks, and the port
budgets are the time outside the block in each direction. They are given in
the following table.

==================  ============  ============  =========================================
Interface           Clock         Edge          Budget outside the block, each way
==================  ============  ============  =========================================
names               ``name_clk``  north         400 ps
results             ``res_clk``   notch floor   350 ps
register port       ``reg_clk``   north         2.5 ns, from the ``reg_clk`` pin
reference, resets   none          north         asynchronous
scan (shift mode)   ``ref_clk``   north         2.5 ns
==================  ============  ============  =========================================

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and a
5 fF load on every output. Every setup check carries 30 ps of uncertainty
and every hold check 10 ps.


----------------------------------------------------------------------------
4 Power-on sequence
----------------------------------------------------------------------------

At power-on the chip asserts ``rst_n`` and ``reg_rst_n`` together, with
``ref_clk`` and ``reg_clk`` running, for at least 4 ``reg_clk`` cycles. The
block then runs the following sequence:

#. The PLL is held in reset for 16 ``reg_clk`` cycles after the register
   domain leaves reset, with the divider at 10.
#. The PLL starts and locks, and the core leaves reset. What the neighbours
   must ignore in the first two ``core_clk`` cycles is given in section 7.2
   of the interface specification.
#. The edge memory is cleared in 256 cycles, and ``name_ready`` stays low
   until the clear is done.
#. Software loads the actions and the edge table through the register port,
   and names are matched from then on.

Either reset alone can be asserted later without touching the PLL. Section 7
of the interface specification gives the effect of each.


----------------------------------------------------------------------------
5 Scan
----------------------------------------------------------------------------

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
with at most 1,500 flops each. Chain 11 is in the register domain and is
shifted by ``reg_clk``. The others are shifted by ``ref_clk`` through the PLL
bypass. For shift, ``test_mode`` and ``scan_en`` are both 1, and in mission
mode both are 0.


----------------------------------------------------------------------------
6 Hand-off views
----------------------------------------------------------------------------

``make`` builds the views in the following table, in ``build/dnm_bank/`` and
``build/millau_dnm/``. The PLL's views (LEF, Liberty at three corners and the
simulation model) are in ``macros/``.

=========  ==========================================  ==========================
View       Partition ``dnm_bank``                      Top ``millau_dnm``
=========  ==========================================  ==========================
GDS        ``final.gds``                               ``final.gds``
LEF        ``dnm_bank.lef``                            none
Liberty    ``dnm_bank_ss.lib``, ``dnm_bank_tt.lib``,   none
           ``dnm_bank_ff.lib``
netlist    ``final.v``                                 ``final.v``
SPEF       ``final.spef``                              ``final.spef``
SDC        ``final.sdc``                               ``final.sdc``
=========  ==========================================  ==========================

The partition port budgets (section 7 of the design specification) are
handed off with them. Figures that rest on the SRAM models are estimates,
because those models have typical timing only. Neither level is signed off
yet.
