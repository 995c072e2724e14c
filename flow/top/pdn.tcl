source [file join [file dirname [info script]] read.tcl]
read_timing
read_db $::env(TOP_BUILD)/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 in the top's own rows, M7 to M9 over everything
# M8 and M9 carry power only, so they are wide. M7 is at its widest strap,
# and its pitch sets the drop into the tiles; it also carries the buses over
# the tiles.
define_pdn_grid -name top -pins $grid_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
dict for {layer strap} $straps {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 are spaced out, because the default arrays break the cut
# spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories, supply pins on M4 under the M5 straps
define_pdn_grid -name memories -macro -cells fakeram7_64x256 -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

# The plane memories stand in one column, and each draws about 4 mW at the
# workload, which the top's thin M5 straps can't spread. They get M5 and M6
# straps of their own, which replace the top's over them. Their halo is
# narrower above and below, so that the top's M5 straps still reach the rails
# of the rows next to the column.
define_pdn_grid -name plane_memories -macro -cells fakeram7_64x28 -halo $plane_memory_halo
dict for {layer strap} $plane_memory_straps {
  add_pdn_stripe -grid plane_memories -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid plane_memories -layers {M4 M5}
add_pdn_connect -grid plane_memories -layers {M5 M6}
add_pdn_connect -grid plane_memories -layers {M6 M7} -cut_pitch {0.078 0.078}

# tiles, supply pins on M6 under the M7 straps
define_pdn_grid -name tiles -macro -cells mce_tile -halo $macro_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# Rails and the M5 and M6 straps stay off the tiles, which hold their own
# M5 and M6 grid and leave M6 between its straps to the top's buses. The
# blockages hold the grid off and are removed again once it is built.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_tile"} {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
pdngen
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}
check_supplies
save_stage pdn

estimate_drop pdn
