# ==============================================================================
# picture.tcl : draw a placed layout from its DEF
# ==============================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Rows, tracks, taps and the grid hide the cells at this scale. Smaller
# copies for the records take microns a pixel from FLOW_IMAGE_RESOLUTION.
set resolution 0.1
if {[info exists ::env(FLOW_IMAGE_RESOLUTION)]} {
  set resolution $::env(FLOW_IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Rows/* false} \
  -display_option {Tracks/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(FLOW_IMAGE)
