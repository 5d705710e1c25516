foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Rails and straps hide the cells, so only the signal layers are drawn.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE_OUT)
