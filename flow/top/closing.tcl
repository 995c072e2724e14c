# clock tree, margins in ps
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set memory_masters {fakeram7_64x256 fakeram7_64x28}
# The scan enable is timed at the core clock here only to give it a tree
# and hold repair; it shifts at 10 ns, where it has 6 ns, so it starts at
# the clock edge instead of after the functional scan budget.
set scan_enable_delay 0
set repair_setup_margin 10
set repair_hold_margin 8

# global route, no antenna rules in the kit
set antenna_diode ""
set antenna_margin 10

# detailed route and fill, M8 and M9 for the grid alone
set route_layers M2-M7
set route_iterations 64
set congested_route_iterations 6
set congested_route_edges 1000
set filler_cells [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# routed repair
set eco_setup_margin 0
set eco_hold_margin 12
# Sign-off times each corner in a run of its own, so that the ports' budgets
# count from the register nearest that corner's mean clock arrival; the
# flow, with both corners in one session, takes the register nearest both.
# On the release 1.1 layout the two lay 17.5 ps apart at FF, and the scan
# inputs into the tiles met hold by 15 to 20 ps here and by -1.6 to 2.2 ps
# at sign-off. Port paths therefore keep this much more hold margin.
set eco_port_hold_margin 32
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_buffer_delay 8
# rounds of giving the drivers of nets over their slew limit a faster
# threshold voltage
set eco_slew_rounds 3
# reach from a spine region within which a new buffer joins it, in um
set spine_join_margin 1.0
set eco_route_seed 1

# extraction rules of the kit give M8 and M9 no resistance
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# slow and fast corners, the memories' typical view in both
set corners {slow fast}
proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set upper [string toupper $corner]
    foreach library [concat $::env(${upper}_LIBS) $::env(TOP_${upper}_MACRO_LIBS)] {
      read_liberty -corner $corner $library
    }
  }
}

# the tiles' own insertion delay at each corner, from their timing views
proc tile_insertion {} {
  set insertion {}
  foreach corner $::corners {
    set library [lindex $::env(TOP_[string toupper $corner]_MACRO_LIBS) end]
    set file [open $library]
    set text [read $file]
    close $file
    set bounds {}
    foreach bound {min max} {
      set pattern {timing_type : BOUND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}
      if {![regexp [string map [list BOUND $bound] $pattern] $text -> value]} {
        error "$library gives no ${bound}_clock_tree_path"
      }
      lappend bounds $value
    }
    dict set insertion $corner [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
  }
  return $insertion
}

# clock arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  return [expr {($early + $late) / 2.0 - $rise}]
}

proc arrival_summary {times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" [llength $times] $mean [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Insertion and spread at the top's registers, the memories and the tile
# clock pins; a tile's effective arrival adds its own insertion delay.
proc report_tree {file} {
  set report [open $file w]
  set insertion [tile_insertion]
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master in $::memory_masters} {
      set kind memory
    } elseif {[get_property $cell is_macro]} {
      set kind [expr {$master eq "mce_tile" ? "tile" : "memory"}]
    } elseif {[string match ICG* $master]} {
      continue
    } else {
      set kind register
    }
    lappend sinks $kind $pin
  }
  foreach corner $::corners {
    puts $report "corner $corner, tile insertion [format %.1f [dict get $insertion $corner]] ps"
    puts $report [format "%-10s %-8s %6s %8s %8s %8s %8s" clock sinks count mean min max spread]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set times {}
      foreach {kind pin} $sinks {
        set time [pin_arrival $pin $clock $corner]
        if {$time eq ""} continue
        if {$kind eq "tile"} {
          dict lappend times tile_pin $time
          set time [expr {$time + [dict get $insertion $corner]}]
        }
        dict lappend times $kind $time
      }
      foreach kind {register memory tile_pin tile} {
        if {[dict exists $times $kind]} {
          puts $report [format "%-10s %-8s %s" $clock $kind [arrival_summary [dict get $times $kind]]]
        }
      }
    }
    puts $report ""
  }
  set worst 0.0
  set worst_pin ""
  foreach {kind pin} $sinks {
    if {$kind ni {register memory} || [llength [get_nets -quiet -of_objects $pin]] == 0} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "largest clock slew at a register or memory, both corners: %.1f ps at %s" $worst $worst_pin]
  puts $report ""
  foreach corner $::corners {
    foreach {kind pin} $sinks {
      if {$kind ne "tile"} continue
      set time [pin_arrival $pin clk $corner]
      puts $report [format "%-5s %-14s pin %7.1f  with insertion %7.1f" $corner [get_full_name $pin] $time \
        [expr {$time + [dict get $insertion $corner]}]]
    }
  }
  close $report
}

# timing figures and paths of a stage, under the stage's name
proc report_closing {stage} {
  set prefix $::env(TOP_BUILD)/$stage
  check_top_endpoints
  report_checks -path_delay max -group_path_count 20 -format end > $prefix.paths.txt
  report_checks -path_delay min -group_path_count 20 -format end >> $prefix.paths.txt
  report_checks -path_delay max -fields {slew cap fanout} >> $prefix.paths.txt
  report_checks -path_delay min -fields {slew cap fanout} >> $prefix.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
  report_stage $stage
  report_corners $stage
}

# a figure that an earlier stage wrote into its report
proc stage_figure {stage name} {
  set file [open $::env(STAGE_DIR)/$::env(DESIGN).$stage.txt]
  set text [read $file]
  close $file
  if {![regexp -line "^$name (\\S+)\$" $text -> value]} {
    error "the $stage report gives no $name"
  }
  return $value
}

# Register-port data bits that the register block never reads are input
# ports with no load, which the timer lists as unconstrained endpoints after
# the tree. They are passed over; every other endpoint must be timed.
proc check_top_endpoints {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  set block [ord::get_db_block]
  set untimed {}
  set listing 0
  foreach line [split $report \n] {
    if {[string match Warning* $line]} {
      set listing [regexp {unconstrained endpoints} $line]
      if {!$listing} {
        lappend untimed $line
      }
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq "" || ![string match " *" $line]} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      continue
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    puts $report
    error "constraints leave endpoints or registers untimed: [lrange $untimed 0 9]"
  }
}

# buffers and inverters of the clock trees, from each clock's source net
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend front [$port getNet]
      }
    }
  }
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [get_cells [lsort -unique $cells]]
}

# drivers of nets over their slew limit take a faster threshold voltage of
# the same cell, which has the same footprint and pins
set flavour_order {ASAP7_75t_R ASAP7_75t_L ASAP7_75t_SL}
# a cell's name less its threshold voltage: cells that share it share their
# layout but for the implants
proc footprint {master} {
  global flavour_order
  set name [$master getName]
  foreach flavour $flavour_order {
    if {[string match *_$flavour $name]} {
      return [string range $name 0 end-[string length _$flavour]]
    }
  }
  return $name
}

proc faster_master {master} {
  global flavour_order
  if {![regexp {^(.+)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
    return ""
  }
  set at [lsearch -exact $flavour_order $flavour]
  if {$at < 0 || $at == [llength $flavour_order] - 1} {
    return ""
  }
  set name ${base}_[lindex $flavour_order [expr {$at + 1}]]
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return ""
  }
  return $other
}

proc quicken_slow_drivers {rounds {protected 0}} {
  set block [ord::get_db_block]
  set quickened 0
  for {set round 0} {$round < $rounds} {incr round} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set term [$block findITerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
      }
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [$other getInst] 1
        }
      }
    }
    set changed 0
    dict for {inst -} $drivers {
      if {([$inst isDoNotTouch] && !$protected) || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [faster_master [$inst getMaster]]
      if {$master ne ""} {
        # a protected cell is freed for the swap, which keeps its pins
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        incr changed
      }
    }
    puts "slew round [expr {$round + 1}]: [dict size $drivers] drivers of nets over the limit, $changed quickened"
    incr quickened $changed
    if {!$changed} {
      break
    }
  }
  return $quickened
}
