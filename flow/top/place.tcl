source [file join [file dirname [info script]] read.tcl]
read_timing
read_db $::env(TOP_BUILD)/pins.odb
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
source flow/common/scan.tcl
source flow/top/scan.tcl
source flow/top/spines.tcl

puts "scan flip-flops: [scan_swap scan_en]"
set block [ord::get_db_block]

proc bounds {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$inst getGroup] eq "NULL"}]
}

# logic within some levels of a set of cells, backward through inputs or
# forward through outputs, stopping at registers and macros
proc cone {start direction levels} {
  set found [dict create]
  set front $start
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          set neighbour [$other getInst]
          if {[is_logic $neighbour] && ![dict exists $found $neighbour]} {
            dict set found $neighbour 1
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# spines
# Each arm's bus spine (cycle 3 of the read path) and its packer spine,
# with the merge of the tiles' words onto the lanes, belong in the channel
# between that arm's tiles; left to itself the placer pulls them into the
# elbow, and every bus and word bit then crosses the arm's boundary for
# each tile. Logic is drawn in only where it is fed from a tile output and
# feeds a spine register, so that the packer's request logic, which feeds
# the spine from the elbow, stays at its source.
lassign [bounds u_tile2] north_left
lassign [bounds u_tile0] - - north_right north_low
lassign [bounds u_tile4] - north_high
lassign [bounds u_tile3] east_left - - east_low
lassign [bounds u_tile1] - east_high trunk_left trunk_high
lassign [bounds u_tile5] trunk_right - east_right
set mouth [expr {round($spine_mouth * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set spines [list \
  north [list [list $north_left $north_low [expr {$north_right + $mouth}] $north_high]] $north_spine_cells \
  east [list [list $east_left $east_low $east_right $east_high] \
             [list $trunk_left $east_high $trunk_right [expr {$trunk_high + $mouth}]]] $east_spine_cells]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_tile"} {
    lappend tiles $inst
  }
}
set from_tiles [cone $tiles forward $spine_logic_levels]

foreach {arm boxes patterns} $spines {
  set region [odb::dbRegion_create $block ${arm}_spine]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region ${arm}_spine]
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  set logic {}
  dict for {inst -} [cone $registers back $spine_logic_levels] {
    if {[dict exists $from_tiles $inst]} {
      lappend logic $inst
    }
  }
  foreach inst [concat $registers $logic] {
    $group addInst $inst
  }
  puts "$arm spine: [llength $registers] registers, [llength $logic] cells of logic"
}

# first placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -routability_driven -density $place_density

# the top's own chains by location, one clock to a chain
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  lappend register_flops [[sta::sta_to_db_inst $cell] getName]
}
puts "scan chains: [scan_stitch_top $clock_chains $register_chains $scan_chain_length $register_flops]"

# port buffers, then placement again with them
buffer_ports -buffer_cell $port_buffer
puts "cells joining the spines: [join_spines]"
global_placement -incremental -routability_driven -density $place_density

# electrical repair and legal places, then setup repair
estimate_parasitics -placement
repair_design
puts "cells joining the spines: [join_spines]"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
puts "cells joining the spines: [join_spines]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros $macro_orientations
check_supplies
report_checks -path_delay max -group_path_count 20 -format end > $::env(TOP_BUILD)/place.paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $::env(TOP_BUILD)/place.paths.txt
report_stage place
save_stage place
estimate_drop place
