source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] spines.tcl]
read_corners
read_db $::env(TOP_BUILD)/place.odb
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set block [ord::get_db_block]

# The tree builder would put the memories on the tiles' macro tree and clock
# them far ahead of their registers, so their clock pins are taken off the
# clock for the tree and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $memory_masters} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "memory clock pins off the tree: [expr {[llength $memory_clocks] / 2}]"

# The tiles are sinks with their own insertion delay from their timing
# views, so that the tree reaches each tile clock pin that much earlier
# than the top's registers.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -balance_levels
puts "clock buffers joining the spines: [join_spines]"
puts "spine clock buffers moved to their loads: [centre_spine_clocks]"
detailed_placement

# memories onto the nearest leaf of the register tree
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend leaves $net
      }
    }
  }
  return [lsort -unique $leaves]
}

proc driver_place {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return ""
}

foreach {pin root} $memory_clocks {
  if {![info exists leaves($root)]} {
    set leaves($root) [leaf_nets [$block findNet $root]]
  }
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set nearest inf
  foreach net $leaves($root) {
    set place [driver_place $net]
    if {$place eq ""} continue
    lassign $place net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no leaf of $root's tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [microns $nearest]]
}

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands, and the scan enable is freed again with them.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $::env(TOP_BUILD)/cts.tree_before_repair.txt

# Setup and hold at both corners, then legal places. The repair's last
# steps would move register clocks, and on this placement they delayed the
# east spine's registers by 450 ps. With the tree's buffers free, repair
# also left two tiles' clock pins 140 ps later than the tree had built them
# (50 ps with the buffers held), so they are held during the repair.
set tree [clock_tree_cells]
set_dont_touch $tree
repair_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin -skip_last_gasp
unset_dont_touch $tree
puts "cells joining the spines: [join_spines]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_tree $::env(TOP_BUILD)/cts.tree.txt
report_clock_latency > $::env(TOP_BUILD)/cts.clock.txt
report_clock_latency -include_internal_latency >> $::env(TOP_BUILD)/cts.clock.txt
report_clock_skew >> $::env(TOP_BUILD)/cts.clock.txt
report_clock_skew -hold >> $::env(TOP_BUILD)/cts.clock.txt
report_closing cts
save_stage cts
