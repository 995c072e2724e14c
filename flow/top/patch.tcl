source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
read_corners
read_db $::env(PATCH_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(RELEASE_CONE)

# The base layout's netlist came from the packer before its writer tags and
# tile release changed (ECO_BASE in the make flow). The tags only took
# ranges from 0, which synthesis names by their declared bounds, so the
# issued positions are renamed bit by bit, lowest first.
set renamed 0
for {set context 0} {$context < 6} {incr context} {
  for {set bit 1} {$bit <= 11} {incr bit} {
    set inst [$block findInst "u_packer.issued_position\\\[$context\\\]\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
      error "the base layout has no u_packer.issued_position\[$context\]\[$bit\]"
    }
    $inst rename "u_packer.issued_position\\\[$context\\\]\\\[[expr {$bit - 1}]\\\]\$_DFF_P_"
    incr renamed
  }
}
puts "registers renamed: $renamed"

remove_fillers
global_route -start_incremental

# the logic in front of the tile release registers, as the base has it
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

set ends {}
foreach end $release_cone_ends {
  set inst [$block findInst [lindex $end 0]]
  if {$inst eq "NULL"} {
    error "the base layout has no [lindex $end 0]"
  }
  lappend ends [$inst findITerm D]
}
set old [dict create]
set front [lmap term $ends { $term getNet }]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isOutputSignal] || [dict exists $old $inst] || [is_register $inst]} {
      continue
    }
    dict set old $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $old] {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {$load ne $term && ![dict exists $old [$load getInst]] && $load ni $ends} {
          dict unset old $inst
          set changed 1
          break
        }
      }
      if {[llength [[$term getNet] getBTerms]] && [dict exists $old $inst]} {
        dict unset old $inst
        set changed 1
      }
    }
  }
}

# the old logic goes, with its nets
set touched {}
foreach term $ends {
  lappend touched [$term getNet]
  $term disconnect
}
set dead_nets {}
foreach inst [dict keys $old] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$term isOutputSignal]} {
      lappend dead_nets $net
    } else {
      lappend touched $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched [lsearch -all -inline -not -exact $touched $net]
    odb::dbNet_destroy $net
  }
}
puts "old release logic removed: [dict size $old] cells"

# Each input of the new logic is a register's output net, or for the reset,
# the net of the reset tree with the polarity it needs nearest the release
# registers.
set centre_x 0
set centre_y 0
foreach term $ends {
  lassign [[$term getInst] getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $ends]}]
set centre_y [expr {$centre_y / [llength $ends]}]

proc tree_nets {source} {
  set nets [list [list $source 0]]
  set found {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    lappend found [list $net $inversions]
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} [$master getName] -> kind]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {($inversions + ($kind eq "INV")) % 2}]]
        }
      }
    }
  }
  return $found
}

set input_net [dict create]
foreach input $release_cone_inputs {
  lassign $input name register pin inversions
  set inst [$block findInst $register]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "the base layout has no net on $register/$pin"
  }
  set source [[$inst findITerm $pin] getNet]
  if {$inversions == 0 && [lsearch -exact [lmap term [$source getITerms] { [$term getInst] getName }] $register] >= 0
      && [string match u_packer.release_* $register]} {
    dict set input_net $name $source
    continue
  }
  set best ""
  set best_distance 0
  foreach candidate [tree_nets $source] {
    lassign $candidate net parity
    if {$parity != $inversions} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no net of the tree of $register/$pin has $inversions inversions"
  }
  puts "release logic input $name: [$best getName], [format %.1f [microns $best_distance]] um from the release registers"
  dict set input_net $name $best
}

# the new logic, as synthesized, beside the release registers
set created {}
foreach gate $release_cone_gates {
  lassign $gate name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master release_eco_$name]
  lappend created $inst
  foreach {pin name} $pins {
    if {![dict exists $input_net $name]} {
      set net [$block findNet release_eco_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block release_eco_$name]
      }
      dict set input_net $name $net
    }
    [$inst findITerm $pin] connect [dict get $input_net $name]
  }
}
foreach end $release_cone_ends term $ends {
  $term connect [dict get $input_net [lindex $end 1]]
}
foreach net [dict values $input_net] {
  lappend touched $net
}
puts "new release logic: [llength $created] cells"

# Each new cell starts at the mean of its placed neighbours, a few rounds
# so that cells that only meet other new cells follow.
foreach inst $created {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
global_connect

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

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental -allow_congestion

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -or_seed $eco_route_seed -output_drc $::env(TOP_BUILD)/patch.drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage patch
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/patch.v

extract_for_timing $::env(KIT_RCX)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tree $::env(TOP_BUILD)/patch.tree.txt
report_closing patch
