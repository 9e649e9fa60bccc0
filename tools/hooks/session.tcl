# ==============================================================================
# session.tcl : layout tool settings for sessions with timing corners
# ==============================================================================

# Wire estimates follow the kit's extraction rules, so that repair on global
# routes sees the hold that the extracted layout will have. Without them the
# estimates read hold at the fast corner about 13 ps better than extraction.
# The tool knows the platform's RC script by PLATFORM_DIR, and -flow keeps
# the rules in force each time the constraints source that script again.
set ::env(PLATFORM_DIR) $platform
set_extraction_rules_file -flow $platform/rcx_patterns.rules

# Setup repair before routing sizes every cell of the block together unless
# told otherwise, also on paths that meet. A block whose setup_repair_scope
# is failing has it change the cells of failing paths alone.
set setup_repair_options [dict create all {} failing {-few_cells}]

# The power recovery after the tree only sizes cells and swaps their
# threshold. Left free it also took out 330 buffers, put in 354 and rebuilt
# 23 cones of logic in the partition, and a port buffer is then unguarded.
set power_recovery_options {-skip_buffer_removal -skip_remap}
