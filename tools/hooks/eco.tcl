# ==============================================================================
# eco.tcl : layout tool settings for the ECO stage
# ==============================================================================

# Hold repair here also pads ends that meet the margin narrowly, which would
# put hundreds of buffers into a routed block for one missed end. The ECO
# repairs only the ends that miss.
set eco_hold_options {-hold_missed_only}
