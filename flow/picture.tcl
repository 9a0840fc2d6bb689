foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACED DESIGN
# Cells, macros, blockages and pins, with the supply straps hidden so that the rows show.
# The display controls exist only in the viewer, which runs the script offscreen.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Shape Types/*" visible true
  save_image -width 800 $::env(OUTPUT)
} false
