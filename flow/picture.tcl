# Picture of a layout from its DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::fit
save_image -resolution 0.25 $::env(IMAGE)
