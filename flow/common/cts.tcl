source flow/common/load.tcl

free_scan_enable $scan_enable_delay
estimate_parasitics -placement

# the tree, its wires priced on the layer they will be routed on
set_wire_rc -clock -layer $clock_wire_layer
bounded_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers

# Port budgets count from the mean clock arrival, so the constraints are read again now
# that the tree stands, and the scan enable is freed again with them.
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
free_scan_enable $scan_enable_delay
estimate_parasitics -placement

# setup and hold at both corners, then legal places
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_endpoints
check_supplies
report_clock_latency > $env(STAGE_DIR)/$env(DESIGN).clock.txt
report_clock_skew >> $env(STAGE_DIR)/$env(DESIGN).clock.txt
report_clock_skew -hold >> $env(STAGE_DIR)/$env(DESIGN).clock.txt
report_checks -path_delay max -group_path_count 20 -format end > $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_stage cts
report_corners cts
write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
