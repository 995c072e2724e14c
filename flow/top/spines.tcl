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

# Clock buffers that the tree builder put inside a spine region join that
# spine where they stand, whatever they drive. Left out, a buffer high in
# the tree that serves both a spine and the elbow is pushed out to the
# channel mouth, up to 85 um from where the tree was balanced.
proc join_spine_clocks {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers $inst
  }
  return [join_spines_where_they_stand $buffers 0]
}

# Buffers that join the spine whose region holds them, or comes within
# margin (database units) of them: the legaliser keeps other cells out of
# a spine's region, and pushed hold buffers set at a partition's pin in the
# channel 218 um away, to the elbow.
proc join_spines_where_they_stand {insts margin} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [$block getGroups] {
      set inside 0
      foreach bound [[$group getRegion] getBoundaries] {
        if {$x >= [$bound xMin] - $margin && $x <= [$bound xMax] + $margin
            && $y >= [$bound yMin] - $margin && $y <= [$bound yMax] + $margin} {
          set inside 1
        }
      }
      if {$inside} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# A buffer that repair drops over a tile, where no row can hold it, is
# legalized to the nearest free row, which can lie 150 um off its wire. Such
# a buffer is taken out again. A chain of such buffers, as hold repair makes,
# stands inside the box of its own neighbours, so a buffer is judged against
# the pins that its chain of buffers joins. remove_buffers with no name would
# strip every buffer, so it runs only with names.
proc is_plain_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc chain_ends {inst} {
  set ends {}
  set seen [dict create $inst 1]
  set open [list $inst]
  while {[llength $open]} {
    set open [lassign $open current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        if {[is_plain_buffer $next] && [dict size $seen] < 16} {
          lappend open $next
        } else {
          lassign [$other getAvgXY] - x y
          lappend ends [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $ends
}

proc remove_detours {limit} {
  set block [ord::get_db_block]
  set reach [expr {round($limit * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set names {}
  foreach inst [$block getInsts] {
    if {![is_plain_buffer $inst]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set ends [chain_ends $inst]
    if {$clock || ![llength $ends]} {
      continue
    }
    set xs [lsort -integer [lmap end $ends {lindex $end 0}]]
    set ys [lsort -integer [lmap end $ends {lindex $end 1}]]
    lassign [$inst getLocation] x y
    set off_x [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end])}]
    set off_y [expr {max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
    if {$off_x + $off_y > $reach} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
