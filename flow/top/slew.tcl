source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] spines.tcl]
read_corners
read_db $::env(TOP_BUILD)/$::env(SLEW_INPUT).odb
set stage $::env(SLEW_STAGE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The last slew repair, on the routed repair's layout, in three rounds, each
# a stage of its own that reads the database of the one before (SLEW_INPUT)
# and saves its own (SLEW_STAGE). The routed repair's four passes leave
# some 20 nets over the limit, most of them driven by small cells: buffers
# of placement's repair, and-or gates, small flip-flops, and the protected
# bus drivers and source repeaters at their first threshold voltage. Here
# each driver of a net over the limit takes a faster threshold voltage, the
# protected ones too, and then the strongest cell of its family (the strong
# buffer for a buffer); what is still over the limit is routed again on M6
# and M7 alone under the wide rule. On the layout after the routed repair's
# fourth pass in a trial, the swaps took the slow nets from 17 to 5, and
# with their new routes 9 pins were left over the limit; a second round on
# that layout rerouted a scan enable net whose 16 leaves then read 0.40 ns,
# and left 21. On the layout of release 1.5, after one round, a second took
# the 4 pins over the limit to 1 and a third, with one swap of threshold
# voltage, to none (runs/top-eighth-pass.rst).
set slew_strong_buffer BUFx12f
set slew_sizes {16 12 10 8 6 5 4 3 2}
set slew_layers M6-M7
set slew_stretch 1.2
set slew_reach 15.0
set slew_wide_rule slew_wide

# nets with a pin over its slew limit that a cell drives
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

# the strongest cell of a master's family at its threshold voltage: the
# strong buffer for a buffer, else the largest drive of the same name
proc strongest_master {master strong sizes} {
  set name [$master getName]
  if {[regexp {^BUFx[0-9]+f?_(ASAP7_75t_\w+)$} $name -> flavour]} {
    return [[ord::get_db] findMaster ${strong}_$flavour]
  }
  if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_\w+)$} $name -> base size - flavour]} {
    return NULL
  }
  foreach other $sizes {
    if {$other <= $size} {
      break
    }
    foreach suffix {"" f} {
      set found [[ord::get_db] findMaster ${base}x${other}${suffix}_$flavour]
      if {$found ne "NULL" && ![dont_use_master $found]} {
        return $found
      }
    }
  }
  return NULL
}

proc dont_use_master {master} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Each driver of a net over the limit takes the strongest cell of its
# family; its footprint grows, so it is legalised and its nets are routed
# again. Protected cells are freed for the swap, and kept so.
proc strengthen_slow_drivers {strong sizes} {
  set changed 0
  foreach net [slow_nets] {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master [strongest_master [$inst getMaster] $strong $sizes]
      if {$master ne "NULL" && $master ne [$inst getMaster]} {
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

remove_fillers
extract_for_timing $::env(KIT_RCX)
report_closing ${stage}_before

set before [dict create]
set outside [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]]]
  if {[$inst getGroup] eq "NULL"} {
    dict set outside [$inst getName] 1
  }
}
global_route -start_incremental

puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds 1]"
puts "drivers strengthened: [strengthen_slow_drivers $slew_strong_buffer $slew_sizes]"

# what is still over the limit is routed again on the upper layers
set rerouted {}
foreach net [slow_nets] {
  set driven 0
  foreach term [$net getITerms] {
    set driven [expr {$driven || [$term isOutputSignal]}]
  }
  if {!$driven || [llength [$net getBTerms]]} {
    continue
  }
  set protected [$net isDoNotTouch]
  $net setDoNotTouch 0
  assign_ndr -ndr $slew_wide_rule -net [$net getName]
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  bound_net_route $net $slew_layers [format %.1f [expr {$span * $slew_stretch + $slew_reach}]]
  $net setDoNotTouch $protected
  lappend rerouted $net
}
puts "slow nets routed again: [llength $rerouted]"

# Resized cells stay in the spines that they stood in, or out of them;
# every other cell is locked while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of moved or resized cells lose their wires and are routed again,
# as do the slow nets
set touched $rerouted
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [list [$inst getLocation] [footprint [$inst getMaster]]]} {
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
puts "nets routed again: [llength $touched]"
global_route -end_incremental -allow_congestion

# The router stops once its count falls slowly, and a further call goes on
# from the wires it left.
lassign [split $route_layers -] bottom_layer top_layer
for {set call 0} {$call < 2} {incr call} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -or_seed $eco_route_seed -output_drc $::env(TOP_BUILD)/$stage.drc.rpt
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage $stage
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/$stage.v

# reported with the scan enable held constant, as sign-off's modes hold it
extract_for_timing $::env(KIT_RCX)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tree $::env(TOP_BUILD)/$stage.tree.txt
report_closing $stage
estimate_drop $stage
