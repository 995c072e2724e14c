source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] spines.tcl]
source [file join [file dirname [info script]] markers.tcl]
read_corners
set stage spot
read_db $::env(TOP_BUILD)/clean.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [split $route_layers -] bottom_layer top_layer
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spot repeaters for the last pins over the 320 ps slew limit at SS. Sign-off
# of the clean stage's layout (release 1.7) found five pins on four nets over
# it, each on a wire that runs along a full channel at two to five times its
# pins' span, and two wires of the east spine from the plane store lie within
# 3 ps of it. One repeater on each takes over the far loads, part way along
# the straight line from the driver to them, and only the nets that it
# splits lose their wires. In the channel between u_tile1 and u_tile3 the
# repeaters stand west of the east spine's registers, at 75 and 80% of the
# way, and on the spine's wires over u_tile1 at 30%, south of the memories.
# net, far loads, repeater, fraction of the way from the driver
set spot_repeaters {
  {source_net5661 {output1207/A} BUFx6f_ASAP7_75t_L 0.75}
  {bus_drive4644 {bus_repeater4660/A} BUFx6f_ASAP7_75t_L 0.8}
  {_001951_ {u_feeder.u_north_spine.bus_data_n[378]$_DFF_P_/D} BUFx4_ASAP7_75t_L 0.5}
  {_014870_ {_075362_/A2 _075875_/B2} BUFx4_ASAP7_75t_L 0.3}
  {_002787_ {u_feeder.u_east_spine.bus_cand_plane_n[38]$_DFF_P_/D} BUFx4_ASAP7_75t_L 0.3}
  {_002810_ {u_feeder.u_east_spine.bus_cand_plane_n[61]$_DFF_P_/D} BUFx4_ASAP7_75t_L 0.3}
}
set spot_route_seed 21

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc under_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc term_centre {term} {
  if {[[[$term getInst] getMaster] isBlock]} {
    lassign [$term getAvgXY] - x y
    return [list $x $y]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the point at a fraction of the way along one of the two L paths from one
# point to another that no macro covers, the horizontal leg first
proc along_path {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  set along [expr {$fraction * (abs($x1 - $x0) + abs($y1 - $y0))}]
  foreach first {x y} {
    if {$first eq "x"} {
      set step [expr {min($along, abs($x1 - $x0))}]
      set x [expr {$x0 + ($x1 >= $x0 ? $step : -$step)}]
      set rest [expr {$along - $step}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
    } else {
      set step [expr {min($along, abs($y1 - $y0))}]
      set y [expr {$y0 + ($y1 >= $y0 ? $step : -$step)}]
      set rest [expr {$along - $step}]
      set x [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}]
    }
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    if {![under_macro $x $y]} {
      return [list $x $y]
    }
  }
  error "no free point between [format {%.1f %.1f} [microns $x0] [microns $y0]] and [format {%.1f %.1f} [microns $x1] [microns $y1]]"
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$net getName] has no driving cell"
}

remove_fillers
extract_for_timing $::env(KIT_RCX)
report_closing ${stage}_before

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}
set created {}
set touched {}
set count 0
foreach spot $spot_repeaters {
  lassign $spot name load_names master fraction
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the clean layout has no net $name"
  }
  set driver [net_driver $net]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach load_name $load_names {
    set term [$block findITerm $load_name]
    if {$term eq "NULL" || [$term getNet] ne $net} {
      error "$load_name is not a load of $name"
    }
    lappend loads $term
    lassign [term_centre $term] x y
    incr sum_x $x
    incr sum_y $y
  }
  set to [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  lassign [along_path [term_centre $driver] $to $fraction] x y
  set wire [$net getWire]
  puts "spot: $name, [format %.1f [expr {[$wire getLength] / double($dbu)}]] um of wire, repeater for [llength $loads] loads at [format {%.1f %.1f} [microns $x] [microns $y]] um"

  # the repeater is connected in the database, as the patch stage connects
  # its cells; the protected cells and nets of the slew rounds stay so
  incr count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${stage}_repeater$count]
  set out [odb::dbNet_create $block ${stage}_net$count]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $out setNonDefaultRule [$net getNonDefaultRule]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set held_cells {}
  foreach term [$net getITerms] {
    if {[[$term getInst] isDoNotTouch]} {
      [$term getInst] setDoNotTouch 0
      lappend held_cells [$term getInst]
    }
  }
  foreach term $loads {
    $term disconnect
    $term connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $net setDoNotTouch $held
  foreach cell $held_cells {
    $cell setDoNotTouch 1
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $out setDoNotTouch $held
  lappend created $inst
  lappend touched $net $out
}
join_spines_where_they_stand $created [expr {round($spine_join_margin * $dbu)}]
global_connect

# only the repeaters move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $created} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $created {
  lassign [$inst getLocation] x y
  puts "spot: [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [microns $x] [microns $y]] um"
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set report $::env(TOP_BUILD)/$stage.drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -or_seed $spot_route_seed -output_drc $report
incr spot_route_seed

# the nets of markers between two nets are routed again, as in the clean stage
set report [clear_router_markers $report $stage spot_route_seed]

extract_for_timing $::env(KIT_RCX)
report_closing ${stage}_routed
puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds 1]"

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage $stage
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/$stage.v

extract_for_timing $::env(KIT_RCX)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tree $::env(TOP_BUILD)/$stage.tree.txt
report_closing $stage
estimate_drop $stage
