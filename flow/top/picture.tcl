source [file join [file dirname [info script]] read.tcl]
read_views
read_def $::env(PICTURE_DEF)

# macros, their names and the pins; the grid and the taps stay out
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set area [list -4 -4 [expr {[microns [$die xMax]] + 4}] [expr {[microns [$die yMax]] + 4}]]
save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
exit
