source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] spines.tcl]
read_corners
read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]

# The route is kept with its overflow, so that the congestion report and
# the boundary use below show where it is; detailed routing refuses it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
utl::teeStringBegin
global_route_on_tracks -allow_congestion -verbose -congestion_report_file $::env(TOP_BUILD)/congestion.rpt
set messages [utl::teeStringEnd]

# antennas, where the technology has rules
set antenna_faults [check_antennas -report_file $::env(TOP_BUILD)/groute.antenna.txt]
if {$antenna_faults && $antenna_diode eq ""} {
  error "$antenna_faults antenna faults and no diode to repair them with"
} elseif {$antenna_faults} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
}

# Setup on the routes is repaired where it misses, and hold is left to the
# clock tree stage and to the routed repair. On global routes the clocks of
# the north spine's registers came out about 100 ps later at FF than
# extraction gave them after the route (395.7 against 298.5 ps), and hold
# repair here put chains of eight buffers on the partitions' lane and
# header words, 3,582 buffers in all, which then missed setup by up to
# 69 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
puts "cells joining the spines: [join_spines]"
detailed_placement
puts "buffers taken out of detours: [remove_detours $detour_limit]"
global_route -end_incremental

# The repair's buffers are routed again with everything else, because the
# incremental route left 16,309 edges short of tracks where the first had
# 3,290.
utl::teeStringBegin
global_route_on_tracks -allow_congestion -verbose -congestion_report_file $::env(TOP_BUILD)/congestion.rpt
append messages [utl::teeStringEnd]
estimate_parasitics -global_routing

check_placement -verbose
check_supplies
report_closing groute
set overflow [route_overflow $messages]
set report [open $::env(STAGE_DIR)/$::env(DESIGN).groute.txt a]
puts $report "overflow_edges $overflow"
close $report
save_stage groute
write_guides $::env(TOP_BUILD)/groute.guide

# use of each arm's boundary with the elbow
# Wires are the global routes that cross the last routing-cell line inside
# the arm, on each layer that runs across it; tracks are those of the
# layer along the boundary, less those under fixed metal (the grid's
# straps, the tiles' supply pins and obstructions). Nets are those with pins
# on both sides.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
lassign [inner_corner] corner_x corner_y
set die [$block getDieArea]
set gcells [$block getGCellGrid]

proc last_below {values limit} {
  set best [lindex $values 0]
  foreach value $values {
    if {$value < $limit && $value > $best} {
      set best $value
    }
  }
  return $best
}

# boundary: the axis that the line is fixed on, where, and the stretch it spans
set dbu [$tech getDbUnitsPerMicron]
set north_line [last_below [$gcells getGridX] [expr {round(($corner_x - 1.0) * $dbu)}]]
set east_line [last_below [$gcells getGridY] [expr {round(($corner_y - 1.0) * $dbu)}]]
set boundaries [list \
  north x $north_line [expr {round($corner_y * $dbu)}] [$die yMax] \
  east y $east_line [expr {round($corner_x * $dbu)}] [$die xMax]]

proc in_arm {arm x y} {
  global corner_x corner_y
  set x [microns $x]
  set y [microns $y]
  if {$arm eq "north"} {
    return [expr {$x < $corner_x && $y > $corner_y}]
  }
  return [expr {$x > $corner_x && $y < $corner_y}]
}

proc crossing_nets {arm} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[in_arm $arm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        set inside 1
      } else {
        set outside 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[in_arm $arm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        set inside 1
      } else {
        set outside 1
      }
    }
    incr count [expr {$inside && $outside}]
  }
  return $count
}

set report [open $::env(TOP_BUILD)/boundaries.txt w]
puts $report [format "%-6s %-5s %8s %8s %8s %7s" boundary layer wires tracks free use_pct]
foreach {arm axis line low high} $boundaries {
  set total_wires 0
  set total_free 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
      continue
    }
    # layers that run across the line
    set direction [$layer getDirection]
    if {($axis eq "x" && $direction ne "HORIZONTAL") || ($axis eq "y" && $direction ne "VERTICAL")} {
      continue
    }
    set name [$layer getName]

    set wires 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $name} {
          continue
        }
        set box [$guide getBox]
        if {$axis eq "x"} {
          set across [expr {[$box xMin] < $line && [$box xMax] > $line}]
          set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set across [expr {[$box yMin] < $line && [$box yMax] > $line}]
          set along [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$across && $along > $low && $along < $high} {
          incr wires
        }
      }
    }

    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    set blocked {}
    set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    foreach box [fixed_metal $name] {
      lassign $box x0 y0 x1 y1
      if {$axis eq "x" && $x0 <= $line && $x1 >= $line} {
        lappend blocked [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
      }
      if {$axis eq "y" && $y0 <= $line && $y1 >= $line} {
        lappend blocked [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
      }
    }
    set count 0
    set free 0
    foreach track $tracks {
      if {$track <= $low || $track >= $high} {
        continue
      }
      incr count
      set open 1
      foreach span $blocked {
        if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
          set open 0
          break
        }
      }
      incr free $open
    }
    puts $report [format "%-6s %-5s %8d %8d %8d %7.1f" $arm $name $wires $count $free \
      [expr {100.0 * $wires / max($free, 1)}]]
    incr total_wires $wires
    incr total_free $free
  }
  puts $report [format "%-6s %-5s %8d %8s %8d %7.1f" $arm all $total_wires "" $total_free \
    [expr {100.0 * $total_wires / max($total_free, 1)}]]
  puts $report [format "%-6s nets with pins on both sides: %d" $arm [crossing_nets $arm]]
}
close $report
puts [exec cat $::env(TOP_BUILD)/boundaries.txt]
