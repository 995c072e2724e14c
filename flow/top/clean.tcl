source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
read_corners
read_db $::env(TOP_BUILD)/patch.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [split $route_layers -] bottom_layer top_layer

# The release ECO's route leaves the short nets of the base layout's slew
# rounds (8 markers on the layout of 71d5bbc). Repeaters and stronger
# buffers for the slow pins, and new routes for their detoured nets, were
# tried here first: each round moved other wires of the full channels over
# the limit (the 6 pins over it after this route became 10 to 15) and cost
# up to 107 ps of setup,
# so only the markers' nets are routed again.
remove_fillers
set report $::env(TOP_BUILD)/patch.drc.rpt
set route_seed 11

# Router markers between two nets, from a report of the detailed router.
# Markers between a port's pin and the obstruction outside the L stand at the
# notch, where the flush and stream pins end on the die's edge; sign-off's
# routing check passes them, so they are counted apart.
proc router_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  set notch 0
  set markers 0
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {[string match *obstruction* $sources]} {
      incr notch
      continue
    }
    incr markers
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
  }
  return [list $markers $notch [lsort -unique $nets]]
}

# Nets in a marker lose their wires and are routed again, with their
# neighbours' wires kept, for at most four rounds. A route left with more
# markers than a few short nets make is not taken further apart here.
set clean_rounds 4
set clean_most_markers 100
for {set round 1} {$round <= $clean_rounds} {incr round} {
  lassign [router_markers $report] markers notch names
  puts "clean round $round: $markers router markers on [llength $names] nets, $notch at the notch"
  if {$markers == 0 || $markers > $clean_most_markers} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  set report $::env(TOP_BUILD)/clean.drc.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -output_drc $report
  incr route_seed
}
lassign [router_markers $report] markers notch names
puts "router markers left: $markers, $notch at the notch"

# Drivers of pins still over the limit take a faster threshold voltage,
# which keeps their footprint and wires.
extract_for_timing $::env(KIT_RCX)
report_closing clean_before
puts "drivers quickened: [quicken_slow_drivers $eco_slew_rounds 1]"

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage clean
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(TOP_BUILD)/clean.v

extract_for_timing $::env(KIT_RCX)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tree $::env(TOP_BUILD)/clean.tree.txt
report_closing clean
estimate_drop clean
