proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Each plain flip-flop is replaced by the scan flip-flop of its edge, drive and threshold
# voltage. The two masters differ in their pins, so the cell is made anew under its name.
proc scan_swap {enable} {
  set block [ord::get_db_block]
  set enable [port_net $block $enable]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} continue
    set master [[ord::get_db] findMaster "SDF${edge}x${drive}_$flavour"]
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Chains are cut from the scan flip-flops sorted by x, one strip each, so that chain c
# lies under the scan pins of strip c. Inside a strip the chain runs down its left half
# and back up its right half, ending near where it began.
proc scan_stitch {chains longest} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend flops [list $inst {*}[$inst getLocation]]
  }
  set flops [lsort -integer -index 1 $flops]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  if {$length > $longest} {
    error "[llength $flops] scan flip-flops need chains of $length, over $longest"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]

    set previous [port_net $block "scan_in\[$chain\]"]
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
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      set terms [$tied getITerms]
      set drivers [lmap term $terms { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
      if {[llength [$tied getBTerms]] == 0 && [llength $drivers] == [llength $terms]} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
      }
    }
    $port connect $previous
  }
}
