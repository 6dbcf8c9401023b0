# Picture of a layout from its DEF, with the supply grid and the lower signal layers hidden so the cells show
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(IMAGE)
