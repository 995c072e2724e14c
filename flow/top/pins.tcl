source [file join [file dirname [info script]] read.tcl]
read_db $::env(TOP_BUILD)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc bits {name width {first 0}} {
  set names {}
  for {set i $first} {$i < $first + $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign [inner_corner] corner_x corner_y
set tile_width [microns [[$db findMaster mce_tile] getWidth]]

# Lays pins in order along the die edge at a coordinate (x or y), from a
# start point in one direction, every few tracks of the layer, skipping
# tracks that fixed metal blocks. Inward is +1 or -1 across the edge.
# Returns where the last pin went, in microns.
proc lay_pins {pins layer edge position inward start direction spacing} {
  global block tech dbu
  set layer_object [$tech findLayer $layer]
  set wire [$layer_object getWidth]
  set length [expr {round(0.256 * $dbu)}]
  # wide straps want more than the least spacing
  set clearance [expr {round(0.1 * $dbu) + $wire / 2}]
  set grid [$block findTrackGrid $layer_object]
  set along [expr {$edge eq "horizontal" ? "x" : "y"}]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]

  # The pins' own strip, and as far into the die again, must be clear of
  # straps. Via pads of the grid block only the strip itself: they stand on
  # every rail near the west edge, and counted as far in, they left too few
  # tracks for the tile scan pins.
  set edge_at [expr {round($position * $dbu)}]
  set pad_size [expr {round(0.2 * $dbu)}]
  set spans {}
  foreach box [fixed_metal $layer] {
    lassign $box x0 y0 x1 y1
    set reach [expr {$x1 - $x0 <= $pad_size && $y1 - $y0 <= $pad_size ? $length + $clearance : 2 * $length}]
    set body_low [expr {min($edge_at, $edge_at + $inward * $reach)}]
    set body_high [expr {max($edge_at, $edge_at + $inward * $reach)}]
    if {$along eq "x" && $y1 >= $body_low && $y0 <= $body_high} {
      lappend spans [list $x0 $x1]
    }
    if {$along eq "y" && $x1 >= $body_low && $x0 <= $body_high} {
      lappend spans [list $y0 $y1]
    }
  }

  set from [expr {round($start * $dbu)}]
  set index 0
  while {$index < [llength $tracks] - 1 && [lindex $tracks $index] < $from} {
    incr index
  }
  if {$direction < 0 && [lindex $tracks $index] > $from} {
    incr index -1
  }
  set centre [expr {($edge_at + $inward * $length / 2.0) / $dbu}]
  set long [expr {$length * 1.0 / $dbu}]
  set narrow [expr {$wire * 1.0 / $dbu}]
  set size [expr {$along eq "x" ? [list $narrow $long] : [list $long $narrow]}]
  foreach pin $pins {
    while 1 {
      set track [lindex $tracks $index]
      set free 1
      foreach span $spans {
        if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
      incr index $direction
    }
    set at [expr {$track * 1.0 / $dbu}]
    set location [expr {$along eq "x" ? [list $at $centre] : [list $centre $at]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index [expr {$direction * $spacing}]
  }
  return $at
}

# flush port
# Words 0 and 1 come in on the notch's top edge and words 2 and 3 on its
# right edge, both from the inner corner outward, where the clock enters.
set top_pins [concat clk [bits flush_tag 16] [bits flush_data 512]]
set right_pins [concat rst_n flush_valid flush_last flush_ready [bits flush_data 512 512]]
foreach spacing {2 1} {
  set west_end [lay_pins $top_pins $flush_top_layer horizontal $corner_y 1 $corner_x -1 $spacing]
  set south_end [lay_pins $right_pins $flush_right_layer vertical $corner_x 1 $corner_y -1 $spacing]
  set reach [expr {max($corner_x - $west_end, $corner_y - $south_end)}]
  if {$reach <= $flush_reach} {
    break
  }
}
puts [format "flush pins within %.1f um of the inner corner, every %d tracks" $reach $spacing]
if {$reach > $flush_reach} {
  error "flush pins reach beyond $flush_reach um"
}

# stream port on the elbow's east edge beside the packer
set stream_pins [concat stream_valid stream_last stream_ready [bits stream_tag 16] [bits stream_data 512]]
set stream_end [lay_pins $stream_pins $stream_layer vertical $die_width -1 [expr {$corner_y + 100.0}] 1 3]
puts [format "stream pins from %.1f to %.1f um" [expr {$corner_y + 100.0}] $stream_end]

# register port and the top's own scan chains on the elbow's north edge
set register_start [expr {$corner_x + 120.0}]
set register_pins [concat reg_clk reg_rst_n reg_req reg_write reg_ack \
  [bits reg_addr 8] [bits reg_wdata 32] [bits reg_rdata 32]]
set register_end [lay_pins $register_pins $north_layer horizontal $die_height -1 $register_start 1 3]
set scan_pins [concat scan_en [bits scan_in 17 64] [bits scan_out 17 64]]
set scan_end [lay_pins $scan_pins $north_layer horizontal $die_height -1 [expr {$register_end + 2.0}] 1 3]
puts [format "register and scan pins from %.1f to %.1f um" $register_start $scan_end]

# Each arm's tile chains leave at the open end of its spine channel, since
# every tile has its scan pins at that end of its pin edge and no row over a
# tile can hold a buffer: the north arm's on the die's west edge, the east
# arm's on the notch's right edge.
proc channel_between {below above} {
  global block
  return [list [microns [[[$block findInst $below] getBBox] yMax]] [microns [[[$block findInst $above] getBBox] yMin]]]
}
foreach {partitions x below above} [list {2 6 0 4} 0.0 u_tile0 u_tile4 {3 1 7 5} $corner_x u_tile3 u_tile1] {
  set pins {}
  foreach partition $partitions {
    lappend pins {*}[bits scan_in 8 [expr {8 * $partition}]] {*}[bits scan_out 8 [expr {8 * $partition}]]
  }
  lassign [channel_between $below $above] low high
  foreach spacing {2 1} {
    set end [lay_pins $pins $tile_scan_layer vertical $x 1 [expr {$low + 1.0}] 1 $spacing]
    if {$end <= $high - 1.0} {
      break
    }
  }
  puts [format "tile scan pins at x = %.1f from %.1f to %.1f um, every %d tracks" $x [expr {$low + 1.0}] $end $spacing]
  if {$end > $high - 1.0} {
    error "tile scan pins run past their channel at x = $x"
  }
}

# every port has its place
set loose {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  error "ports without a place: [lrange $loose 0 9]"
}

save_stage pins
