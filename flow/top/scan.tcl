# One set of chains over some scan flip-flops: cut into strips by x, each
# chain running down the left half of its strip and back up the right half.
proc stitch_strips {flops first chains longest} {
  set block [ord::get_db_block]
  set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set length [expr {([llength $placed] + $chains - 1) / $chains}]
  if {$length > $longest} {
    error "[llength $placed] scan flip-flops need chains of $length, over $longest"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $placed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    set port [expr {$first + $chain}]

    set previous [port_net $block "scan_in\[$port\]"]
    foreach flop [concat $down $up] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the scan output was tied low in the netlist
    set out [$block findBTerm "scan_out\[$port\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      set terms [$tied getITerms]
      set drivers [lmap term $terms { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
      if {[llength [$tied getBTerms]] == 0 && [llength $drivers] == [llength $terms]} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
      }
    }
    $out connect $previous
  }
  return $length
}

# The top's own scan flip-flops, on chains of their clock only: clk on the
# ports after the tiles' chains, reg_clk on the last port.
proc scan_stitch_top {clock_chains register_chains longest register_names} {
  set block [ord::get_db_block]
  set register_set [dict create]
  foreach name $register_names {
    dict set register_set $name 1
  }
  set core {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $register_set [$inst getName]]} {
      lappend registers $inst
    } else {
      lappend core $inst
    }
  }
  set tile_chains 64
  set core_length [stitch_strips $core $tile_chains $clock_chains $longest]
  set register_length [stitch_strips $registers [expr {$tile_chains + $clock_chains}] $register_chains $longest]
  return "[llength $core] clk flip-flops on $clock_chains chains of up to $core_length,\
    [llength $registers] reg_clk flip-flops on $register_chains of up to $register_length"
}
