# The placer keeps every cell out of a region that is not in its group, so
# buffers that repair or the clock tree adds for a spine are pushed into the
# elbow, and the tiles' words then cross the arm boundary twice. A buffer or
# inverter whose outputs reach nothing but one arm's spine, tiles and channel
# ports joins that spine.
set arm_tiles {north {u_tile0 u_tile2 u_tile4 u_tile6} east {u_tile1 u_tile3 u_tile5 u_tile7}}

proc port_arm {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach group [$block getGroups] {
    if {![regexp {^(\w+)_spine$} [$group getName] -> arm]} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] - 1000 && $x <= [$box xMax] + 1000 && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $arm
      }
    }
  }
  return ""
}

proc join_spines {} {
  global arm_tiles
  set block [ord::get_db_block]
  set owner [dict create]
  foreach {arm names} $arm_tiles {
    foreach name $names {
      dict set owner [$block findInst $name] $arm
    }
    foreach inst [[$block findGroup ${arm}_spine] getInsts] {
      dict set owner $inst $arm
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set arms {}
      set open 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set arm [port_arm $bterm]
          if {$arm eq ""} {
            set open 1
          } elseif {$arm ni $arms} {
            lappend arms $arm
          }
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {![dict exists $owner $neighbour]} {
            set open 1
            break
          }
          set arm [dict get $owner $neighbour]
          if {$arm ni $arms} {
            lappend arms $arm
          }
        }
      }
      if {!$open && [llength $arms] == 1} {
        set arm [lindex $arms 0]
        [$block findGroup ${arm}_spine] addInst $inst
        dict set owner $inst $arm
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

# The tree builder legalizes its buffers before they join a spine, so a
# spine's clock buffers all land at the channel's mouth and drive leaves
# that run the channel's length. Once they have joined, each goes back to
# the middle of what it drives, leaves first, and is legalized there.
proc centre_spine_clocks {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend buffers $inst
      }
    }
  }
  foreach pass {1 2 3} {
    foreach inst $buffers {
      set loads 0
      set x 0
      set y 0
      foreach other [[[$inst findITerm Y] getNet] getITerms] {
        if {[$other getInst] eq $inst || ![$other isInputSignal]} {
          continue
        }
        lassign [$other getAvgXY] - pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr loads
      }
      if {$loads > 0} {
        $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
      }
    }
  }
  return [llength $buffers]
}
