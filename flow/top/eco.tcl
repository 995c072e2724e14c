source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] spines.tcl]
read_corners
read_db $::env(TOP_BUILD)/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing on the extracted routes
remove_fillers
extract_for_timing $::env(KIT_RCX)
report_closing eco_before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]]]
}

# Hold is repaired with the margin that extraction left, without giving up
# setup. Setup is not repaired here: on the layout of e161c75 that repair
# chased the scan enable, which the flow times at the core clock, with 4,922
# buffers, and the wires of 19,897 nets then had to be routed again.
global_route -start_incremental

# Slew on the extracted routes: the driver of each net over its limit
# takes a faster threshold voltage of the same cell, a few rounds. Such a
# cell keeps its footprint and pins, so its wires stay. On one layout this
# took the pins over their limit from 427 to 294. Stronger cells of the
# family took them to 171, but their nets, most of them long, had to be
# routed again, and the route was left with 2,155 violations where it had
# had 72; repair of the design here read 5,611 long wires on the layout and
# put 17,391 buffers into 13,807 nets.
puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds]"
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Port paths short of their own margin get buffers before their endpoint,
# enough of them at the fast corner's delay of one buffer.
set port_hold_buffers 0
foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $eco_port_hold_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set short [expr {$eco_port_hold_margin - [get_property $path_end slack]}]
  set count [expr {int(ceil($short / $port_hold_buffer_delay))}]
  if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
    puts "port hold: [get_full_name $endpoint] is a port and takes no buffer, [format %.1f $short] ps short"
    continue
  }
  puts "port hold: [get_full_name [get_property $path_end startpoint]] to [get_full_name $endpoint], [format %.1f $short] ps short, $count buffers"
  # beside the endpoint, so that the wire before them keeps its driver
  set box [[sta::sta_to_db_pin $endpoint] getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $port_hold_buffer -load_pins $endpoint -location $location \
      -buffer_name port_hold -net_name port_hold_net
    incr port_hold_buffers
  }
}
puts "port hold buffers: $port_hold_buffers"

# New buffers join the spines that they serve, or in whose channel they
# stand, so that the legaliser keeps them there.
puts "cells joining the spines: [join_spines]"
set new_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_buffers $inst
  }
}
puts "cells joining the spines where they stand: [join_spines_where_they_stand $new_buffers [expr {round($spine_join_margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]]"

# Cells that the repair left as they were, or gave another threshold
# voltage, are locked while the new ones are legalised, so that only new and
# resized cells move. Legalised freely, the
# hold buffers pushed their neighbours aside in the full channels and the
# wires of 19,897 nets had to be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, moved or resized cells lose their wires and are routed again;
# a cell with a new threshold voltage keeps them
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
puts "eco: [llength $touched] nets routed again"

# The repair's hold buffers stand in channels that were already full, so
# the incremental route is kept with its overflow and detailed routing finds
# their way; without it the stage stopped (GRT-0232, 207 edges short).
global_route -end_incremental -allow_congestion

lassign [split $route_layers -] bottom_layer top_layer
# The router stops on a layout whose last two starts left as many
# violations as the route before, so the repair's route draws with a seed
# of its own.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -or_seed $eco_route_seed -output_drc $::env(TOP_BUILD)/eco.drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage eco
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/eco.v

extract_for_timing $::env(KIT_RCX)
report_tree $::env(TOP_BUILD)/eco.tree.txt
report_closing eco
estimate_drop eco
