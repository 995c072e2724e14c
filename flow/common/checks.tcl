proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*not found.*$} $messages]
  if {$unmatched} {
    error "$unmatched constraints in $sdc match nothing"
  }
}

proc check_endpoints {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[string match *Warning* $report]} {
    puts $report
    error "constraints leave endpoints or registers untimed"
  }
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$macro getOrient] ni $orientations} {
      error "macro $name is placed [$macro getOrient], not one of $orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  return [llength $macros]
}

proc check_supplies {args} {
  global_connect
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$args
    }
  }
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set used 0.0
  set flavours {lvt 0 rvt 0 slvt 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $size}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      set flavour [dict get {L lvt R rvt SL slvt} $tag]
      dict incr flavours $flavour
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [expr {$area / $units / $units}]
  set used [expr {$used / $units / $units}]
  set report [open $::env(STAGE_DIR)/$::env(DESIGN).$stage.txt w]
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
  }
  dict for {flavour count} $flavours {
    puts $report [format "cells_%s_pct %.1f" $flavour [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $report [format "wns_ps %.1f" [worst_slack -max]]
  puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $report [format "hold_ps %.1f" [worst_slack -min]]
  close $report
}

# Scan enable is left free in the flow, unlike in sign-off's modes, so that it gets a buffer
# tree and the shift paths are timed and repaired with the rest.
proc free_scan_enable {delay} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set launch [at_mean_arrival clk]
  set_input_delay {*}$launch -max $delay $port
  set_input_delay {*}$launch -min 0 $port
}

# setup, hold and mean clock arrival at each corner
proc report_corners {stage} {
  set report [open $::env(STAGE_DIR)/$::env(DESIGN).$stage.txt a]
  foreach corner $::corners {
    puts $report [format "wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $report [format "tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $report [format "hold_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
    puts $report [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      puts $report [format "insertion_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
    }
  }
  close $report
}
