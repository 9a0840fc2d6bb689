foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ROUTED DESIGN
# Cells and SRAMs under the supply grid: the TopMetal1 straps with the five taps of each rail at
# the north and south edges, and the Metal5 straps across the SRAM rows. Signal wires would cover
# the rows at this size, so only the clock nets are drawn, and fill cells are hidden.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Shape Types/*" visible true
  save_image -width 800 $::env(OUTPUT)
} false
