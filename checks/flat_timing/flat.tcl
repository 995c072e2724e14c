set report_file $env(FLAT_REPORT)
set summary_file $env(FLAT_SUMMARY)
close [open $report_file w]
close [open $summary_file w]
set started [clock seconds]

proc summary {args} {
  set stream [open $::summary_file a]
  puts $stream [join $args \t]
  close $stream
}

proc report {heading args} {
  set stream [open $::report_file a]
  puts $stream "\n$heading"
  close $stream
  sta::redirect_file_append_begin $::report_file
  set failed [catch {{*}$args} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}

proc elapsed {step} {
  summary time $step [expr {[clock seconds] - $::started}]
}

# libraries of one corner, with the partition's view in the hierarchical session
foreach library $env(FLAT_LIBS) {
  read_liberty $library
}

# both levels, or the top over the partition's view
read_verilog $env(FLAT_TOP_NETLIST)
if {$env(FLAT_TILE_NETLIST) ne ""} {
  read_verilog $env(FLAT_TILE_NETLIST)
}
link_design $env(FLAT_TOP)
elapsed link

set tiles {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $env(FLAT_TILE)} {
    lappend tiles [get_full_name $instance]
  }
}
set tiles [lsort -dictionary $tiles]
summary tiles [llength $tiles] {*}$tiles

# parasitics, the partition's once for each instance
if {$env(FLAT_TOP_SPEF) ne ""} {
  read_spef $env(FLAT_TOP_SPEF)
}
if {$env(FLAT_TILE_NETLIST) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $env(FLAT_TILE_SPEF)
  }
}
report "parasitics" report_parasitic_annotation -report_unannotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach kind {unannotated partially} pattern {{Found (\d+) unannotated drivers} {Found (\d+) partially unannotated drivers}} {
  if {![regexp $pattern $annotation -> count]} {
    summary unparsed annotation [string map {\n " "} $annotation]
  }
}

# A driver whose net has no load has no wire, so it has no parasitics
# either (the unused carry outputs of full adders); only loaded drivers count.
set loaded [dict create]
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    set section [string map {" " _} $section]
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    summary unparsed driver $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  if {$loads} {
    dict incr loaded $section
  } else {
    incr dangling
  }
}
summary unannotated [expr {[dict exists $loaded unannotated] ? [dict get $loaded unannotated] : 0}]
summary partially [expr {[dict exists $loaded partially_unannotated] ? [dict get $loaded partially_unannotated] : 0}]
summary dangling $dangling
elapsed parasitics

# constraints after the tree
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]
elapsed constraints

# whole design
foreach {check side} {setup max hold min} {
  summary $check [worst_slack -$side] [total_negative_slack -$side]
}
elapsed slack

# worst path across each partition boundary, full paths in the report
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  lappend tile_inputs {*}[get_pins -filter "direction == input" $tile/*]
  lappend tile_outputs {*}[get_pins -filter "direction == output" $tile/*]
}
summary boundary [llength $tile_inputs] [llength $tile_outputs]
foreach {check side} {setup max hold min} {
  foreach {group pins} [list into $tile_inputs out_of $tile_outputs] {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      summary path $check $group none
      continue
    }
    set worst [lindex $paths 0]
    summary path $check $group [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    report "$check, worst path $group the partitions" report_checks -path_delay $side -through $pins \
      -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
elapsed paths

# clock arrival at the registers on either side of each boundary
if {$env(FLAT_ARRIVALS) ne ""} {
  set clock_pin [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pin [get_full_name [$pin instance]] $pin
  }
  set sides [dict create]

  # data ports only, since the clock, reset, scan and index ports reach every register
  proc skipped {port} {
    foreach pattern $::env(FLAT_SKIP_PORTS) {
      if {[string match $pattern $port]} {
        return 1
      }
    }
    return 0
  }
  foreach tile $tiles {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $tile/*] {
      set port [string range [get_full_name $pin] [string length $tile/] end]
      if {[skipped $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set found [list \
      tile_in [get_fanout -from $inputs -endpoints_only -flat] \
      top_out [get_fanin -to $inputs -startpoints_only -flat] \
      tile_out [get_fanin -to $outputs -startpoints_only -flat] \
      top_in [get_fanout -from $outputs -endpoints_only -flat]]
    foreach {side pins} $found {
      foreach pin $pins {
        if {[$pin is_top_level_port]} {
          continue
        }
        set instance [get_full_name [$pin instance]]
        if {[dict exists $clock_pin $instance]} {
          dict set sides $instance [list $tile $side]
        }
      }
    }
  }
  set stream [open $env(FLAT_ARRIVALS) w]
  dict for {instance where} $sides {
    set pin [dict get $clock_pin $instance]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts $stream [join [list {*}$where $instance [join $clocks ,] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  close $stream
  summary arrivals [dict size $sides]
  elapsed arrivals
}

summary done
