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
# feeds a spine register, so that the packer's request logic and its
# request registers, which feed the spine from the elbow, stay at their
# source.
# The north arm is fed from its channel's east end only, so its region
# takes in a pocket of the elbow there. Spine registers spread over the
# channel's west half carried their bus and lane bits along it twice.
lassign [bounds u_tile2] north_left
lassign [bounds u_tile0] - - north_right north_low
lassign [bounds u_tile4] - north_high
lassign [bounds u_tile3] east_left - - east_low
lassign [bounds u_tile1] - east_high trunk_left trunk_high
lassign [bounds u_tile5] trunk_right - east_right
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pocket_right [expr {$north_right + round([dict get $north_pocket width] * $dbu)}]
set pocket_low [expr {$north_low - round([dict get $north_pocket below] * $dbu)}]
set pocket_high [expr {$north_high + round([dict get $north_pocket above] * $dbu)}]
set spines [list \
  north_spine [list [list $north_left $north_low $north_right $north_high] \
                   [list $north_right $pocket_low $pocket_right $pocket_high]] $north_spine_cells \
  east_spine [list [list $east_left $east_low $east_right $east_high] \
                   [list $trunk_left $east_high $trunk_right $trunk_high]] $east_spine_cells]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_tile"} {
    lappend tiles $inst
  }
}
set from_tiles [cone $tiles forward $spine_logic_levels]

foreach {name boxes patterns} $spines {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set registers {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set free 0
    foreach pattern $spine_free_cells {
      set free [expr {$free || [string match $pattern $cell]}]
    }
    foreach pattern $patterns {
      if {!$free && [string match $pattern $cell]} {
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
  puts "$name: [llength $registers] registers, [llength $logic] cells of logic"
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

# Each bus bit runs from its spine register past all four tiles of the arm,
# some 50 fF at up to 200 um. Left to electrical repair, the register was
# given two or three small buffers in the spine channel, so each bit became
# two wires along the channel and every buffer climbed from M1 to the upper
# layers among the spine cells, where the detailed router's faults gather.
# A strong driver beside the register carries the bit past all four tiles
# on one wire, and repair may neither resize it nor buffer its net.
set bus_drivers 0
foreach arm {north east} {
  foreach inst [[$block findGroup ${arm}_spine] getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match "u_feeder.u_${arm}_spine.bus_*" [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set pins {}
      foreach load [[$term getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "mce_tile"} {
          lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
        }
      }
      if {[llength $pins] < 2} {
        continue
      }
      lassign [$inst getLocation] x y
      set driver [insert_buffer -buffer_cell $bus_driver -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name bus_driver -net_name bus_drive]
      set_dont_touch $driver
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
      incr bus_drivers
    }
  }
}
puts "bus drivers: $bus_drivers"
puts "cells joining the spines: [join_spines]"

# electrical repair and legal places, then setup repair
estimate_parasitics -placement
repair_design
puts "cells joining the spines: [join_spines]"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
puts "cells joining the spines: [join_spines]"
detailed_placement
puts "buffers taken out of detours: [remove_detours $detour_limit]"
check_placement -verbose
estimate_parasitics -placement

check_macros $macro_orientations
check_supplies
report_checks -path_delay max -group_path_count 20 -format end > $::env(TOP_BUILD)/place.paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $::env(TOP_BUILD)/place.paths.txt
report_stage place
save_stage place
estimate_drop place
