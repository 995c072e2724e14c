set clock_tree_built 1
source flow/common/load.tcl

free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]

# timing on the extracted routes, as sign-off reads it
set block [ord::get_db_block]
remove_fillers
extract_for_timing $env(KIT_RCX)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Hold is repaired with the margin that extraction took from the routed tile, and setup only
# where the new buffers cost it.
global_route -start_incremental
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement

# nets of new, moved or resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $env(STAGE_DIR)/$env(DESIGN).drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db $env(STAGE_DIR)/$env(DESIGN).odb
write_def $env(STAGE_DIR)/$env(DESIGN).def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $env(STAGE_DIR)/$env(DESIGN).v

extract_for_timing $env(KIT_RCX)
check_endpoints
report_checks -path_delay max -group_path_count 20 -format end > $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_checks -path_delay min -fields {slew cap fanout} >> $env(STAGE_DIR)/$env(DESIGN).paths.txt
report_stage eco
report_corners eco
