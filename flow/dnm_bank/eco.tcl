# ==============================================================================
# eco.tcl : bank partition ECO settings
# ==============================================================================

# Timing edits cover both modes. Each names its constraints and the clock
# of its port budgets; the first is the stage's own constraints.
set eco_modes [dict create \
  func  [list $::env(FLOW_SDC)      core_clk {}] \
  shift [list sdc/dnm_bank_shift.sdc scan_clk {}]]
