source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
read_corners
read_db $::env(TOP_BUILD)/groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]

# A global route with thousands of edges short of tracks cannot route
# clean. It is still routed, with fewer passes, so that the layout reaches
# GDS and sign-off, and the violations that remain are counted in the
# stage's report. A few hundred short edges are left to the router's
# full passes.
set overflow [stage_figure groute overflow_edges]
set iterations $route_iterations
if {$overflow > $congested_route_edges} {
  set iterations $congested_route_iterations
  puts "the global route leaves $overflow gcell edges short of tracks: detailed routing stops after $iterations passes"
}

# detailed route on M2 to M7, M8 and M9 left to the grid
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $iterations -output_drc $::env(TOP_BUILD)/route.drc.rpt

# filler in every gap of the rows, the taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# the database before extraction, which drops the router's patches
save_stage route
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/route.v

extract_for_timing $::env(KIT_RCX)
report_tree $::env(TOP_BUILD)/route.tree.txt
report_closing route
