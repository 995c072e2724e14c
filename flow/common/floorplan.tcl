source flow/common/load.tcl
source flow/common/scan.tcl

# outline, rows and tracks
source flow/$env(LEVEL)/outline.tcl
source $env(KIT_TRACKS)

# pins and macros of this level
source flow/$env(LEVEL)/pins.tcl

# scan flip-flops in place of the plain ones, stitched after placement
puts "scan flip-flops: [scan_swap scan_en]"

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

check_macros $macro_orientations
report_stage floorplan
write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
