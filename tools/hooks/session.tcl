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

# The power recovery after the tree rebuilds no logic. It may still take
# out and put in buffers, which is how it replaces the SLVT buffer trees
# that timing-driven placement builds: with buffers held it left 311 SLVT
# cells in the partition, with them free 111. The stage checks that every
# port buffer stays.
set power_recovery_options {-skip_remap}
