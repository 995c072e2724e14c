set clock_tree_built 1
source flow/common/load.tcl

free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]

# routes on the signal layers, tracks held back for detailed routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $env(STAGE_DIR)/$env(DESIGN).congestion.rpt -verbose

# antennas, where the technology has rules
set antenna_faults [check_antennas -report_file $env(STAGE_DIR)/$env(DESIGN).antenna.txt]
if {$antenna_faults && $antenna_diode eq ""} {
  error "$antenna_faults antenna faults and no diode to repair them with"
} elseif {$antenna_faults} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
}

# timing on the routes, repaired where it misses
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
check_endpoints
check_supplies
report_checks -path_delay max -group_path_count 20 -format end > $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_stage groute
report_corners groute
write_guides $env(STAGE_DIR)/$env(DESIGN).guide
write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
