source [file join [file dirname [info script]] read.tcl]
read_views
read_verilog $::env(TOP_NETLIST)
link_design mce_top

set db [ord::get_db]
set block [ord::get_db_block]

# macros of one master, in the order of the last number in their names
# (bank or channel index of the wrapper that holds them)
proc macros_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  set expected 0
  foreach entry [lsort -integer -index 0 $found] {
    lassign $entry index inst
    if {$index != $expected} {
      error "$master instances are not numbered 0 to [expr {[llength $found] - 1}]"
    }
    lappend ordered $inst
    incr expected
  }
  return $ordered
}

# edge of the tile that carries its signal pins, south or north in R0
proc pin_edge {master} {
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  if {$high <= [$master getHeight] / 2} {
    return south
  }
  if {$low >= [$master getHeight] / 2} {
    return north
  }
  error "[$master getName] has signal pins on more than one edge"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# sizes
set tile [$db findMaster mce_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
foreach library [$db getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set row [microns [$found getHeight]]
    set site_width [microns [$found getWidth]]
  }
}

# Tiles stand on a step that is a whole number of sites and of M5 tracks,
# so that their pins stay on track; spines are whole rows. Each channel
# between partitions is the widest that keeps within its limit.
proc step_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc step_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
set left_column 0.0
set right_column [step_up $tile_width $place_step]
set corner_x [step_up [expr {$right_column + $tile_width}] $place_step]
set trunk_right [step_down [expr {$corner_x + $tile_width + $channel_limit}] $place_step]
set die_width [expr {$trunk_right + $tile_width}]

# A row is left free along the die's south and north edges, because the
# rails of an edge row are centred on the edge and would stick out.
set lower_row $row
set upper_row [step_down [expr {$lower_row + $tile_height + $channel_limit}] $row]
set rise [expr {$upper_row - $lower_row}]
set corner_y [step_up [expr {$upper_row + $tile_height}] $row]
set die_height [expr {$corner_y + $rise + $tile_height + $row}]

# the L: north arm, elbow and east arm, with the notch at the origin
set outline [list \
  $corner_x 0 $die_width 0 $die_width $die_height \
  0 $die_height 0 $corner_y $corner_x $corner_y]
set core [list \
  $corner_x $row $die_width $row $die_width [expr {$die_height - $row}] \
  0 [expr {$die_height - $row}] 0 $corner_y $corner_x $corner_y]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $::env(KIT_TRACKS)

# tiles
# Partitions 2k and 2k+1 take mirror places about the L's diagonal, so each
# pair is the same distance from the staging banks.
set orient [dict create]
if {[pin_edge $tile] eq "south"} {
  dict set orient above R0
  dict set orient below MX
} else {
  dict set orient above MX
  dict set orient below R0
}
set places [list \
  0 $right_column $corner_y below \
  2 $left_column $corner_y below \
  4 $right_column [expr {$corner_y + $rise}] above \
  6 $left_column [expr {$corner_y + $rise}] above \
  1 $corner_x $upper_row above \
  3 $corner_x $lower_row below \
  5 $trunk_right $upper_row above \
  7 $trunk_right $lower_row below]
foreach {partition x y side} $places {
  place_fixed [$block findInst u_tile$partition] $x $y [dict get $orient $side]
}

# staging banks
# Bank w and bank 4+w take the same word of the beat in the two groups, so
# they face each other across a channel that holds their shared write data
# register and the group select of their read data. Words 0 and 1 feed the
# north arm and sit at the elbow's north-west, words 2 and 3 feed the east
# arm and sit on its trunk.
set banks [macros_of fakeram7_64x256]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_channel [expr {round($bank_channel / $site_width) * $site_width}]
set quad_width [expr {2 * $bank_width + $bank_channel}]

set trunk_axis [expr {($corner_x + $tile_width + $trunk_right) / 2}]
set east_left [expr {$trunk_axis - $bank_channel / 2 - $bank_width}]
set north_left [expr {$corner_x + round($north_bank_inset / $site_width) * $site_width}]
# bank pins are on M4, so banks stand on whole M4 tracks
set bank_step [microns [[[$db getTech] findLayer M4] getPitch]]
# The upper bank of each stack is turned upside down, so that the two banks
# meet with their control pins 0.17 um off the joint. Upright, the upper
# bank's lowest read data pin stood 48 nm above the lower bank's M4
# obstruction, short of the 72 nm that wide M4 wants, and the router shorted
# its way in there on every stack. The banks' obstructions need that 72 nm
# between them too, which also sets the turned bank's pins back on track.
set stack_gap [expr {1.5 * $bank_step}]
set north_bottom [step_down [expr {$die_height - $row - 2 * $bank_height - $stack_gap}] $bank_step]
# The east banks keep a margin off the tiles below, so that the grid's M5
# straps reach their lowest supply pins past the tiles' obstructions.
set east_bottom [step_up [expr {$corner_y + $macro_halo}] $bank_step]
foreach {word x y west east} [list \
    0 $north_left $north_bottom MY R0 \
    1 $north_left [expr {$north_bottom + $bank_height + $stack_gap}] R180 MX \
    2 $east_left $east_bottom MY R0 \
    3 $east_left [expr {$east_bottom + $bank_height + $stack_gap}] R180 MX] {
  place_fixed [lindex $banks $word] $x $y $west
  place_fixed [lindex $banks [expr {$word + 4}]] \
    [expr {$x + $bank_width + $bank_channel}] $y $east
}

# plane memories, pins toward the packer
set planes [macros_of fakeram7_64x28]
set plane_master [[lindex $planes 0] getMaster]
set plane_height [microns [$plane_master getHeight]]
set plane_x [expr {$north_left + $quad_width + 2.16}]
set plane_y [expr {$east_bottom + 2 * $bank_height + 4.86}]
foreach plane $planes {
  place_fixed $plane $plane_x $plane_y MY
  set plane_y [expr {$plane_y + $plane_height + 2.16}]
}

# channel widths as placed
proc gap {low high} {
  return [expr {[microns [[$high getBBox] yMin]] - [microns [[$low getBBox] yMax]]}]
}
proc side_gap {left right} {
  return [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
}
set channels [list \
  "north columns" [side_gap [$block findInst u_tile2] [$block findInst u_tile0]] \
  "north spine" [gap [$block findInst u_tile0] [$block findInst u_tile4]] \
  "east spine" [gap [$block findInst u_tile3] [$block findInst u_tile1]] \
  "east trunk" [side_gap [$block findInst u_tile1] [$block findInst u_tile5]]]
foreach {name width} $channels {
  puts [format "channel %-12s %.3f um" $name $width]
  if {$width > $channel_limit} {
    error "$name is wider than $channel_limit um"
  }
}

# rows clear of the macros, and taps
# Above and below a macro four rows are left out, so that wires can reach
# the tiles' pins from the spines past the ends of the straps there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros $macro_orientations

save_stage floorplan
