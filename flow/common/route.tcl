set clock_tree_built 1
source flow/common/load.tcl

free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]

# detailed route on the global routes
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $env(STAGE_DIR)/$env(DESIGN).drc.rpt

# filler in every gap of the rows, the taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# the database and DEF before extraction, which drops the router's patches
write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $env(STAGE_DIR)/$env(DESIGN).v

extract_for_timing $env(KIT_RCX)
check_endpoints
report_checks -path_delay max -group_path_count 20 -format end > $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay min -fields {slew cap fanout} >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_clock_latency > $env(STAGE_DIR)/$env(DESIGN).clock.txt
report_stage route
report_corners route
