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

# Each bus bit runs from its spine register past all four tiles of the arm.
# Left to electrical repair, the register was given two or three small
# buffers in the spine channel, so each bit became two wires along the
# channel and every buffer climbed from M1 to the upper layers among the
# spine cells, where the detailed router's faults gather. A strong driver
# beside the register, which repair may neither resize nor buffer, carried
# the bit on one net to all four tiles (release 1.1), but the router gave
# that net a branch to each pin: up to 518 um of wire and 0.79 ns of slew at
# the far tiles against their 0.32 ns limit. Facing tiles take a bit at the
# same x, so each pair of tiles farther than bus_repeat_reach from the
# driver now takes the bit from a repeater of its own, set at the pair's
# pins in the channel. Each repeater is fed by that of the next pair towards
# the driver on the same side, or else by the driver, so that no net of the
# bit spans much more than one tile's width, and none doubles back past the
# driver. The driver and the repeaters are protected from repair.
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {term} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
}

proc protect {buffer} {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

set reach [expr {round($bus_repeat_reach * $dbu)}]
set bus_drivers 0
set bus_repeaters 0
foreach arm {north east} {
  foreach inst [[$block findGroup ${arm}_spine] getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match "u_feeder.u_${arm}_spine.bus_*" [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      # the tiles' pins on the net, by their x
      set pairs [dict create]
      foreach load [[$term getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "mce_tile"} {
          lassign [term_centre $load] px py
          dict lappend pairs $px $load
        }
      }
      if {[llength [concat {*}[dict values $pairs]]] < 2} {
        continue
      }
      # The driver stands where the register's x meets the line of the
      # pins, in the channel, and the register's own net to it is left to
      # repair. For registers more than bus_driver_drop up the east trunk
      # it stands halfway down to the channel. Dropped to the channel, some
      # 400 drivers filled the rows where the trunk meets the channel, and
      # the router's last faults stood there (release 1.2); beside the
      # registers, their nets ran 250 to 470 um and 170 partition and
      # repeater pins broke the slew limit.
      lassign [$inst getLocation] x register_y
      set ys 0
      foreach load [concat {*}[dict values $pairs]] {
        lassign [term_centre $load] - py
        incr ys $py
      }
      set y [expr {$ys / [llength [concat {*}[dict values $pairs]]]}]
      if {abs($register_y - $y) > $bus_driver_drop * $dbu} {
        set y [expr {($register_y + $y) / 2}]
      }
      # the loads of each pair and of the driver: a pair within reach hangs
      # on the driver, one beyond it on its own repeater, which hangs on the
      # next repeater inwards on its side, or on the driver
      set order [lsort -integer -command [list apply {{x a b} {
        expr {abs($a - $x) - abs($b - $x)}
      }} $x] [dict keys $pairs]]
      set feeder [dict create]
      set inward [dict create -1 driver 1 driver]
      foreach px $order {
        set side [expr {$px < $x ? -1 : 1}]
        dict set feeder $px [dict get $inward $side]
        if {abs($px - $x) > $reach} {
          dict set inward $side $px
        } else {
          dict set feeder $px driver
        }
      }
      set hung [dict create driver {}]
      set repeaters {}
      foreach px [lreverse $order] {
        set pins {}
        foreach load [dict get $pairs $px] {
          lappend pins [sta_pin $load]
        }
        if {abs($px - $x) <= $reach} {
          dict lappend hung driver {*}$pins
          continue
        }
        if {[dict exists $hung $px]} {
          lappend pins {*}[dict get $hung $px]
        }
        set ys 0
        foreach load [dict get $pairs $px] {
          lassign [term_centre $load] - py
          incr ys $py
        }
        set repeater [insert_buffer -buffer_cell $bus_repeater -load_pins $pins \
          -location [list [microns $px] [microns [expr {$ys / [llength [dict get $pairs $px]]}]]] \
          -buffer_name bus_repeater -net_name bus_branch]
        lappend repeaters $repeater
        dict lappend hung [dict get $feeder $px] [get_pins -of_objects $repeater -filter "direction == input"]
        incr bus_repeaters
      }
      set driver [insert_buffer -buffer_cell $bus_driver -load_pins [dict get $hung driver] \
        -location [list [microns $x] [microns $y]] -buffer_name bus_driver -net_name bus_drive]
      # protected only once in place: a net with a protected cell on it
      # takes no further buffer
      foreach buffer [concat $repeaters [list $driver]] {
        protect $buffer
      }
      incr bus_drivers
    }
  }
}
puts "bus repeaters: $bus_repeaters"

# The tiles' packer outputs run back along the arm from a small buffer in
# each tile. Repair cut those of the far tiles, some 200 um long, into two
# or three nets with buffers where the far tiles meet the near ones, among
# the bus spine's registers, and half the detailed router's faults in the
# north channel stood there (release 1.1). An output whose loads lie
# farther than source_repeat_reach from its pin gets a repeater at the pin,
# in the channel's empty stretch before the far tiles, which carries it to
# its loads on one net that repair leaves alone.
set reach [expr {round($source_repeat_reach * $dbu)}]
set source_repeaters 0
foreach tile $tiles {
  foreach term [$tile getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [term_centre $term] px py
    set far 0
    set load_pins {}
    foreach load [$net getITerms] {
      if {$load eq $term} {
        continue
      }
      lassign [term_centre $load] lx ly
      set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
      lappend load_pins [sta_pin $load]
    }
    if {$far <= $reach || [llength [$net getBTerms]] || ![llength $load_pins]} {
      continue
    }
    set repeater [insert_buffer -buffer_cell $source_repeater -load_pins $load_pins \
      -location [list [microns $px] [microns $py]] -buffer_name source_repeater -net_name source_net]
    protect $repeater
    incr source_repeaters
  }
}
puts "source repeaters: $source_repeaters"
puts "bus drivers: $bus_drivers"
puts "cells joining the spines: [join_spines]"

# electrical repair and legal places, then setup repair
# The limits are kept with a margin, since routes in the channels go round:
# with none, 1,566 pins were over their slew limit after routing on the
# release 1.1 layout, among them the scan enable of 149 spine registers.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "cells joining the spines: [join_spines]"

# The scan enables of the north spine's registers came out of routing with
# up to 0.49 ns of slew where this repair had met the limit with its margin:
# each net ran along the full channel, over about twice its estimated
# length (release 1.2). Scan enable nets into spine registers that are
# longer than scan_enable_reach are cut to that length, every other net
# held as it is. Few are that long here: most grow later in this stage.
proc spine_scan_enables {limit} {
  set block [ord::get_db_block]
  set found {}
  foreach arm {north east} {
    foreach inst [[$block findGroup ${arm}_spine] getInsts] {
      set term [$inst findITerm SE]
      if {![[$inst getMaster] isSequential] || $term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      set box [$net getTermBBox]
      if {![$net isDoNotTouch] && [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] > $limit} {
        dict set found $net 1
      }
    }
  }
  return [dict keys $found]
}
set long_nets [spine_scan_enables [expr {round($scan_enable_reach * $dbu)}]]
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && $net ni $long_nets} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "long scan enable nets in the spines: [llength $long_nets]"
repair_design -max_wire_length $scan_enable_reach -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $held {
  $net setDoNotTouch 0
}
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
