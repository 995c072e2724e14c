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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# slew repair on the routes
set eco_slew_passes 4
set eco_leaf_size 8
set eco_leaf_span 20.0
set eco_wide_span 60.0
set eco_split_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set eco_wide_rule slew_wide
set eco_wide_width {M4:M7 *2}
# from this pass on, the nets routed again keep to the upper layers
set eco_bound_pass 3
set eco_bound_layers M6-M7
set eco_bound_stretch 1.2
set eco_bound_reach 15.0
# in this pass, protected drivers take a faster threshold voltage too, and
# buffers that drive slow nets the strong buffer
set eco_strengthen_pass 4
set eco_strong_buffer BUFx12f

proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {term} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
}

# A buffer that drives a net over its limit takes the strong buffer of its
# own threshold voltage. The footprint grows, so the cell is legalised and
# its nets are routed again.
proc strengthen_slow_buffers {strong} {
  set changed 0
  foreach net [slow_nets] {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![regexp {^BUFx[0-9]+f?_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour]} {
        continue
      }
      set master [[ord::get_db] findMaster ${strong}_$flavour]
      if {$master ne "NULL" && $master ne [$inst getMaster] && [$master getWidth] > [[$inst getMaster] getWidth]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        incr changed
      }
    }
  }
  return $changed
}

# nets with a pin over its slew limit
proc slow_nets {} {
  set block [ord::get_db_block]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      dict set nets [$term getNet] 1
    }
  }
  return [dict keys $nets]
}

# A part of the loads for each buffer, halved along the longer side of its
# box. Each buffer stands at the load nearest the middle of its own, which
# lies on a row. Returns the part's input pin and place.
proc split_loads {loads leaf_size leaf_span cells wide_span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $leaf_size && $width + $height <= $leaf_span} {
    set pins [lmap load $loads { lindex $load 0 }]
    set cell [lindex $cells 0]
  } else {
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set pins {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      lappend pins [lindex [split_loads $part $leaf_size $leaf_span $cells $wide_span] 0]
    }
    set cell [lindex $cells [expr {$width + $height > $wide_span ? 2 : 1}]]
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest [lindex [lsort -integer -index 2 [lmap load $loads {
    list {*}[lrange $load 1 2] [expr {abs([lindex $load 1] - $mean_x) + abs([lindex $load 2] - $mean_y)}]
  }]] 0]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [microns [lindex $nearest 0]] [microns [lindex $nearest 1]]] \
    -buffer_name slew_buffer -net_name slew_net]
  return [list [get_pins -of_objects $buffer -filter "direction == input"] {*}[lrange $nearest 0 1]]
}

# Each net over the limit that a cell or an input port drives and no
# output port takes: a scan enable net is split over its loads, and any
# other net is routed again under the wide rule, from the bound pass on
# also on M6 and M7 alone, and with a greatest length a little over its
# pins' span, which the routers take first.
proc mend_slow_nets {pass} {
  global eco_leaf_size eco_leaf_span eco_split_buffers eco_wide_span eco_wide_rule dbu
  global eco_bound_pass eco_bound_layers eco_bound_stretch eco_bound_reach
  set nets [slow_nets]
  set split 0
  set rerouted {}
  foreach net $nets {
    set driven 0
    set loads {}
    set enable 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driven 1
      } else {
        lassign [term_centre $term] x y
        lappend loads [list [sta_pin $term] $x $y]
        set enable [expr {$enable || [[$term getMTerm] getName] eq "SE"}]
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set driven 1
      } else {
        set loads {}
      }
    }
    if {!$driven || ![llength $loads]} {
      continue
    }

    # protected cells and nets are freed for the change, and kept so
    set held {}
    foreach term [$net getITerms] {
      if {[[$term getInst] isDoNotTouch]} {
        [$term getInst] setDoNotTouch 0
        lappend held [$term getInst]
      }
    }
    set protected [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {!$enable} {
      assign_ndr -ndr $eco_wide_rule -net [$net getName]
      if {$pass >= $eco_bound_pass} {
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        bound_net_route $net $eco_bound_layers [format %.1f [expr {$span * $eco_bound_stretch + $eco_bound_reach}]]
      }
      lappend rerouted $net
    } elseif {[llength $loads] > 1} {
      split_loads $loads $eco_leaf_size [expr {round($eco_leaf_span * $dbu)}] $eco_split_buffers \
        [expr {round($eco_wide_span * $dbu)}]
      incr split
    }
    $net setDoNotTouch $protected
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
  puts "slew: [llength $nets] nets over the limit, $split scan enable nets split, [llength $rerouted] routed again"
  return $rerouted
}

create_ndr -name $eco_wide_rule -width $eco_wide_width

# timing on the extracted routes
remove_fillers
extract_for_timing $::env(KIT_RCX)
report_closing eco_before

for {set pass 1} {$pass <= $eco_slew_passes} {incr pass} {
  if {$pass > 1} {
    extract_for_timing $::env(KIT_RCX)
  }
  set before [dict create]
  set outside [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]]]
    if {[$inst getGroup] eq "NULL"} {
      dict set outside [$inst getName] 1
    }
  }
  global_route -start_incremental

  if {$pass == 1} {
    # Slew on the extracted routes: the driver of each net over its limit
    # takes a faster threshold voltage of the same cell, a few rounds. Such a
    # cell keeps its footprint and pins, so its wires stay. On one layout this
    # took the pins over their limit from 427 to 294. Stronger cells of the
    # family took them to 171, but their nets, most of them long, had to be
    # routed again, and the route was left with 2,155 violations where it had
    # had 72; repair of the design here read 5,611 long wires on the layout and
    # put 17,391 buffers into 13,807 nets.
    puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds]"
  }
  if {$pass == $eco_strengthen_pass} {
    # A faster threshold voltage keeps a cell's footprint and wires, so the
    # protected bus drivers and repeaters take one too, and the buffers of
    # slow nets grow. On the layout after three passes, the swaps took the
    # slow nets from 23 to 19 and the buffers to 15.
    puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds 1]"
    puts "buffers strengthened: [strengthen_slow_buffers $eco_strong_buffer]"
  }

  # Nets still over the limit are long wires, routed two to three times
  # their placed length along the channels. Each pass splits the scan
  # enable nets among them over their loads, and routes the others again
  # after the rest. On the layout of release 1.3, of 353 pins over the
  # limit the splits alone left 218, and the two passes with the new routes
  # 49. Repeaters halfway on 125 of the nets left the route at 3,446
  # violations besides the notch's, repeaters on the 11 longest in a third
  # pass at 3, and a third pass of new routes at 42, with more pins over
  # the limit than two passes (runs/top-seventh-pass.rst). Such a net has
  # about 24 ohm and 0.25 fF a micron once extracted, and its new route
  # still climbs onto M6 and M7 and runs down M2 to M5 near its pins; a
  # third pass that keeps the new routes to M6 and M7 took the 49 to 26
  # with the route closed. The same bound from the first pass left the
  # route open with 1,277 violations besides the notch's, and one to M4 to
  # M7 in both passes gave 52 (runs/top-eighth-pass.rst).
  set rerouted [mend_slow_nets $pass]

  if {$pass == 1} {
    # Hold is repaired with the margin that extraction left, without giving up
    # setup. Setup is not repaired here: on the layout of e161c75 that repair
    # chased the scan enable, which the flow times at the core clock, with 4,922
    # buffers, and the wires of 19,897 nets then had to be routed again.
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

    # On the layout of 5f8151b this repair put its buffers before the scan
    # inputs of partitions 1 and 3, 10 um from their ports at the notch, 100
    # um away at the far end of the channel, and those paths then missed
    # setup by up to 84 ps. A new buffer that stands more than the detour
    # limit outside the pins its chain of buffers joins is taken out again;
    # port paths then get their buffers beside the endpoint below.
    set reach [expr {round($detour_limit * $dbu)}]
    set strays {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] || ![is_plain_buffer $inst]} {
        continue
      }
      set ends [chain_ends $inst]
      if {![llength $ends]} {
        continue
      }
      set xs [lsort -integer [lmap end $ends {lindex $end 0}]]
      set ys [lsort -integer [lmap end $ends {lindex $end 1}]]
      lassign [$inst getLocation] x y
      set off_x [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end])}]
      set off_y [expr {max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
      if {$off_x + $off_y > $reach} {
        lappend strays [$inst getName]
      }
    }
    if {[llength $strays]} {
      remove_buffers {*}$strays
    }
    puts "new buffers taken out of detours: [llength $strays]"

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
  }

  # New buffers join the spines that they serve, or in whose channel they
  # stand, so that the legaliser keeps them there. A cell that stood
  # outside the spines stays out, though its loads may now be new buffers
  # in a spine.
  puts "cells joining the spines: [join_spines]"
  set kept_out 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $outside [$inst getName]]} {
      $group removeInst $inst
      incr kept_out
    }
  }
  puts "cells kept out of the spines: $kept_out"
  set new_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_buffers $inst
    }
  }
  puts "cells joining the spines where they stand: [join_spines_where_they_stand $new_buffers [expr {round($spine_join_margin * $dbu)}]]"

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

  # nets of new, moved or resized cells lose their wires and are routed again,
  # as do the slow nets; a cell with a new threshold voltage keeps them
  set touched $rerouted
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
  puts "eco pass $pass: [llength $touched] nets routed again"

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
  if {$pass == $eco_slew_passes} {
    # The router stops once its count falls slowly, and a further call goes
    # on from the wires it left: after the last pass of the trial that
    # strengthened the buffers, the first call left 3 violations besides
    # the notch's, and a second closed the route.
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_end_iter $route_iterations -or_seed $eco_route_seed -output_drc $::env(TOP_BUILD)/eco.drc.rpt
  }
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage eco
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/eco.v

# The scan enable is reported as sign-off's modes hold it, constant, since
# the slew repair puts levels into its tree that the core clock, at which
# the flow times it, does not allow; it shifts at 10 ns.
extract_for_timing $::env(KIT_RCX)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tree $::env(TOP_BUILD)/eco.tree.txt
report_closing eco
estimate_drop eco
