# ==============================================================================
# eco.tcl : bank partition ECO settings
# ==============================================================================

# Timing edits cover both modes. Each names its constraints and the clock
# of its port budgets; the first must be the flow's own constraints.
set eco_modes {
  func  {sdc/dnm_bank_func.sdc  core_clk {}}
  shift {sdc/dnm_bank_shift.sdc scan_clk {}}
}
