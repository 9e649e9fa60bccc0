# ==============================================================================
# handoff.tcl : one mode's constraints of a routed block
# ==============================================================================

source flow/common/corners.tcl

read_db $build/final.odb

# The parasitics come before the constraints, because the port budgets are
# resolved against the mean register arrival while the file is read.
read_spef $build/final.spef
set ::clock_tree_built 1
source flow/common/constraints.tcl

write_sdc $::env(HANDOFF_SDC)
