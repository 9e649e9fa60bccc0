# ==============================================================================
# flat_timing.tcl : layout tool settings for the flat timing session
# ==============================================================================

# The session reads no LEF on purpose, so the tool's note that it links from
# Liberty alone is expected.
suppress_message LPN 68
