# ============================================================================
# layout_image.tcl : picture of the placed strip
# ============================================================================
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins show through once the supply wiring is hidden
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  $::env(IMAGE_FILE)
