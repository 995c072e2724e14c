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
# markers than a few short nets make is not taken further apart here. The
# notch's markers stay in every count, so the router rests after a run of
# starts with one seed; each call takes a seed of its own. Returns the
# report of the last route.
set clean_rounds 4
set clean_most_markers 100
proc clear_router_markers {report stage seed_name} {
  global clean_rounds clean_most_markers bottom_layer top_layer route_iterations
  upvar 1 $seed_name seed
  set block [ord::get_db_block]
  for {set round 1} {$round <= $clean_rounds} {incr round} {
    lassign [router_markers $report] markers notch names
    puts "$stage round $round: $markers router markers on [llength $names] nets, $notch at the notch"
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
    set report $::env(TOP_BUILD)/$stage.drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_end_iter $route_iterations -or_seed $seed -output_drc $report
    incr seed
  }
  lassign [router_markers $report] markers notch names
  puts "router markers left: $markers, $notch at the notch"
  return $report
}
