# ============================================================================
# layout_image.tcl : picture of the strip
# ============================================================================
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros, pins and the clock wiring show through once the supply and
# signal wiring is hidden
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Layers/Metal1 false} \
  $::env(IMAGE_FILE)
