set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# signal ports in the order of the interface, the clock in the middle
set ports [lmap port [$block getBTerms] { expr {[$port getSigType] eq "SIGNAL" ? [$port getName] : [continue]} }]
set ordered {}
foreach group $pin_order {
  set members [lmap name $ports { expr {$name eq $group || [string match "$group\\\[*" $name] ? $name : [continue]} }]
  lappend ordered {*}[lsort -dictionary $members]
}
set ordered [linsert $ordered [expr {[llength $ordered] / 2}] $clock_pin]
set left [lmap name $ports { expr {$name in $ordered ? [continue] : $name} }]
if {[llength $left]} {
  error "ports without a place on the edge: $left"
}

# Pins stand in a band above the core's top rail, where no strap runs, so
# they may take any track of the edge.
set free {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX] {
  set x [expr {$track / double($units)}]
  if {$x < $pin_margin || $x > $die_width - $pin_margin} continue
  lappend free $x
}
if {[llength $free] < [llength $ordered]} {
  error "[llength $ordered] pins need more than the [llength $free] free tracks of the edge"
}

# spread evenly along the edge
set y [expr {$pin_edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
set count [llength $ordered]
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
  place_pin -pin_name [lindex $ordered $index] -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
}
