read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# cells and signal wires up to M4; the straps on M5 and M6 would hide them
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [list -2 -2 [expr {[$die xMax] / double($units) + 2}] [expr {[$die yMax] / double($units) + 2}]]
save_image -area $area -width $env(PICTURE_WIDTH) [file normalize $env(PICTURE)]
exit
