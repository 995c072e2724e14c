# commands and options of the place-and-route tool's own, which the flow
# reaches only through these procs

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

proc bounded_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

proc global_route_on_tracks {args} {
  global_route {*}$args -keep_to_tracks
}

proc check_floorplan_supplies {} {
  check_supplies -floorplanning
}

proc write_block_abstract {lef} {
  write_abstract_lef -edge_detail 1 $lef
}

proc write_layout_gds {layers cells gds {empty ""}} {
  if {$empty eq ""} {
    write_gds -tech $layers -cells $cells $gds
  } else {
    write_gds -tech $layers -cells $cells -allow_empty $empty $gds
  }
}

# Gcell edges short of free tracks after the last global route, from its
# closing message. Edges over the adjusted capacity that still have free
# tracks are left to detailed routing, as in the tile.
proc route_overflow {messages} {
  set last -1
  set edges ""
  foreach {code pattern} {
    GRT-9010 {}
    GRT-9012 {(\d+) gcell edges short of free tracks}
    GRT-9014 {(\d+) gcell edges have more wires than free tracks}
  } {
    set at [string last $code $messages]
    if {$at > $last} {
      set last $at
      set edges 0
      if {$pattern ne "" && ![regexp -start $at $pattern $messages -> edges]} {
        error "the message $code of the global route could not be read"
      }
    }
  }
  if {$edges eq ""} {
    error "the global route gave no overflow figure"
  }
  return $edges
}

# A net that the router is to keep short: its layers and greatest length,
# which the global and detailed routers keep to as far as they can, routing
# such nets first
proc bound_net_route {net layers max_length} {
  set_net_routing -layers $layers -max_length $max_length [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}
