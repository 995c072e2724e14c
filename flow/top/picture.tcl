source [file join [file dirname [info script]] read.tcl]
read_views
set picture $::env(TOP_PICTURE)
set stage [dict get {floorplan pins placement place congestion groute} $picture]
read_def $::env(TOP_BUILD)/$stage.def

# macros, pins and the upper straps; rows, rails and fill stay out
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows" visible false
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/names" visible true

switch $picture {
  placement {
    gui::set_display_controls "Instances/StdCells/*" visible true
  }
  congestion {
    foreach layer {M7 M8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
}

save_image -resolution 0.4 $::env(TOP_BUILD)/$picture.png
exit
