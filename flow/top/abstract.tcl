# Outline of mce_tile for trying the top floorplan before the tile's own
# abstract exists. Outline, pin edge, pin layer and straps are the tile's own
# settings; the pins are spread over the free tracks as the tile's flow does,
# and everything up to M5 is obstructed.

set tile [interp create]
$tile eval [list source [file join [file dirname [info script]] .. tile settings.tcl]]
foreach name {die_width die_height core_margin pin_layer pin_width pin_depth pin_margin
              pin_order clock_pin straps} {
  set $name [$tile eval [list set $name]]
}
interp delete $tile

# widths of the ports of mce_tile
set widths {
  clk 1 rst_n 1 tile_index 3 scan_en 1 scan_in 8 scan_out 8
  bus_valid 1 bus_block 4 bus_row 2 bus_data 512 bus_config 8 bus_cand_plane 112 bus_cand_valid 1
  pk_hdr_valid 1 pk_hdr_mode 2 pk_hdr_length 12 pk_hdr_words 3 pk_hdr_plane 112
  pk_hdr_take 1 pk_req_valid 1 pk_req_word 3 pk_data 256 pk_release 1
}
set outputs {scan_out pk_hdr_valid pk_hdr_mode pk_hdr_length pk_hdr_words pk_hdr_plane pk_data}

set ordered {}
foreach port $pin_order {
  set bits [dict get $widths $port]
  if {$bits == 1} {
    lappend ordered $port
  } else {
    for {set i 0} {$i < $bits} {incr i} {
      lappend ordered "$port\[$i\]"
    }
  }
}
set ordered [linsert $ordered [expr {[llength $ordered] / 2}] $clock_pin]

# every track of the pin layer, since the pins stand above the core's rows
set track_offset 0.012
set track_pitch 0.048
set free {}
for {set x $track_offset} {$x < $die_width} {set x [expr {$x + $track_pitch}]} {
  if {$x < $pin_margin || $x > $die_width - $pin_margin} continue
  lappend free $x
}
set count [llength $ordered]
if {[llength $free] < $count} {
  error "$count pins need more than the [llength $free] free tracks of the edge"
}

set out [open $env(TILE_ABSTRACT) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO mce_tile"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN mce_tile 0 0 ;"
puts $out [format "  SIZE %.3f BY %.3f ;" $die_width $die_height]
puts $out "  SYMMETRY X Y ;"

# signal pins along the north edge
for {set index 0} {$index < $count} {incr index} {
  set name [lindex $ordered $index]
  set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
  set port [lindex [split $name {[}] 0]
  puts $out "  PIN $name"
  puts $out "    DIRECTION [expr {$port in $outputs ? "OUTPUT" : "INPUT"}] ;"
  puts $out "    USE [expr {$name eq $clock_pin ? "CLOCK" : "SIGNAL"}] ;"
  puts $out "    PORT"
  puts $out "      LAYER $pin_layer ;"
  puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $pin_width / 2}] \
    [expr {$die_height - $pin_depth}] [expr {$x + $pin_width / 2}] $die_height]
  puts $out "    END"
  puts $out "  END $name"
}

# supply pins on the M6 straps over the core
set strap [dict get $straps M6]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
foreach {net use shift} {VDD POWER 0 VSS GROUND 1} {
  puts $out "  PIN $net"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  puts $out "      LAYER M6 ;"
  set y [expr {$core_margin + [dict get $strap offset] + $shift * ([dict get $strap width] + [dict get $strap spacing])}]
  while {$y + [dict get $strap width] < $core_top} {
    puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" $core_margin $y $core_right [expr {$y + [dict get $strap width]}]]
    set y [expr {$y + [dict get $strap pitch]}]
  }
  puts $out "    END"
  puts $out "  END $net"
}

# obstructions up to M5, clear of the pins' ends on the pin layer
puts $out "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  set top [expr {$layer eq $pin_layer ? $die_height - $pin_depth - 0.1 : $die_height}]
  puts $out "    LAYER $layer ;"
  puts $out [format "      RECT 0.000 0.000 %.3f %.3f ;" $die_width $top]
}
puts $out "  END"
puts $out "END mce_tile"
puts $out ""
puts $out "END LIBRARY"
close $out

puts "mce_tile outline $die_width x $die_height um, $count signal pins on $pin_layer"
