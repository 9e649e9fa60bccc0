# ==============================================================================
# block.mk : top settings for the make flow
# ==============================================================================

TOP := millau_dnm
SDC ?= sdc/millau_dnm_func.sdc

# Kit memories, found in the platform by name
MACROS := fakeram7_2048x39 fakeregfile_64x64

# Project macros: the PLL's views and the hardened partition's abstract
BLACK_BOXES := pll_1g dnm_bank
MACRO_LEFS := macros/pll_1g.lef build/dnm_bank/dnm_bank.lef
MACRO_LIBS := macros/pll_1g_ss.lib build/dnm_bank/dnm_bank_ss.lib

# The partition's layout goes into the GDS. The kit memories and the PLL
# have no layout, so they stay empty cells.
MACRO_GDS := build/dnm_bank/final.gds
EMPTY_CELLS += pll_1g

CLOCK_PORTS := ref_clk reg_clk

# The core clock starts at the PLL's output pin.
CLOCK_SOURCE_PINS := u_pll/clk_out
SCAN_OUT_PORTS := scan_out
EQUIV_CONSTANTS := scan_en=0 test_mode=0

# Flat timing reads the partition's netlist and parasitics in place of its
# views, so its own SRAM comes in as well.
PARTITION := dnm_bank
PARTITION_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3
PARTITION_MACROS := fakeram_256x128
