foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ROUTED DESIGN
# Cells and SRAMs with the signal wires of Metal4 and Metal5 over them. The lower layers and the
# supply straps would cover the rows at this size, and fill cells are hidden so that the logic shows.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/Metal4" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Shape Types/*" visible true
  save_image -width 800 $::env(OUTPUT)
} false
