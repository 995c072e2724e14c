source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] markers.tcl]
read_corners
read_db $::env(TOP_BUILD)/patch.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [split $route_layers -] bottom_layer top_layer

# The release ECO's route leaves the short nets of the base layout's slew
# rounds (8 markers on the layout of 71d5bbc). Only the markers' nets are
# routed again here; repeaters for the pins still over the slew limit come
# in the spot stages, a few named nets at a time, since repeaters for all
# of them at once moved other wires of the full channels over the limit.
remove_fillers
set report $::env(TOP_BUILD)/patch.drc.rpt
set route_seed 11

set report [clear_router_markers $report clean route_seed]

# Drivers of pins still over the limit take a faster threshold voltage,
# which keeps their footprint and wires.
extract_for_timing $::env(KIT_RCX)
report_closing clean_before
puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds 1]"

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage clean
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/clean.v

extract_for_timing $::env(KIT_RCX)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tree $::env(TOP_BUILD)/clean.tree.txt
report_closing clean
estimate_drop clean
