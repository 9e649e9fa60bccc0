# ==============================================================================
# block.mk : bank partition settings for the make flow
# ==============================================================================

TOP := dnm_bank
SDC ?= sdc/dnm_bank_func.sdc
MACROS := fakeram_256x128

CLOCK_PORTS := clk
SCAN_OUT_PORTS := scan_out
EQUIV_CONSTANTS := scan_en=0
