source flow/common/load.tcl
source flow/common/scan.tcl

free_scan_enable $scan_enable_delay

set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then chains by location
global_placement -timing_driven -routability_driven -density $place_density
scan_stitch $scan_chains $scan_chain_length

# port buffers, then placement again with them
buffer_ports -buffer_cell $port_buffer
global_placement -incremental -timing_driven -routability_driven -density $place_density

# electrical repair and legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_endpoints
check_macros $macro_orientations
check_supplies
report_checks -path_delay max -group_path_count 20 -format end > $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_stage place
write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
write_verilog -remove_cells $tap_cell $env(STAGE_DIR)/$env(DESIGN).v
