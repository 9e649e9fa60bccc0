# ==============================================================================
# eco.tcl : top ECO settings
# ==============================================================================

# Timing edits cover the modes that global routing repairs, with the same
# hold in hand at the core outputs.
set eco_modes $repair_modes
