foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps would cover the cells, so they are left out of the picture.
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
