define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# the M6 straps stop short of the pin band, so that the top reaches the pins from above
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_height [expr {([$core yMax] - [$core yMin]) / double($units)}]
dict for {layer strap} $straps {
  set count {}
  if {$layer eq "M6"} {
    set pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
    set room [expr {$core_height + $core_margin - $pin_band - [dict get $strap offset] - $pair}]
    set count [list -number_of_straps [expr {int(floor($room / [dict get $strap pitch])) + 1}]]
  }
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}$count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
