source flow/common/checks.tcl
source $::env(PNR_HOOKS)
source flow/top/settings.tcl

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_timing {} {
  foreach library [concat $::env(SLOW_LIBS) $::env(TOP_MACRO_LIBS)] {
    read_liberty $library
  }
}

proc save_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  write_def $::env(TOP_BUILD)/$name.def
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Fixed metal on one layer, as boxes in database units: the grid's wires
# and the landing pads of its vias, and the supply pins and obstructions of
# the macros where they stand. The pads count because the M5 straps drop a
# via stack onto every rail: pins laid against the stack's M4 pads at the
# die's west edge were shorted to VSS by the router.
proc fixed_metal {layer} {
  global fixed_metal_of
  if {[info exists fixed_metal_of($layer)]} {
    return $fixed_metal_of($layer)
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          lappend shapes {*}[$mpin getGeometry]
        }
      }
    }
    set place [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orientation [$inst getOrient]
    foreach box $shapes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orientation in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orientation in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [expr {$x0 + [$place xMin]}] [expr {$y0 + [$place yMin]}] \
                          [expr {$x1 + [$place xMin]}] [expr {$y1 + [$place yMin]}]]
    }
  }
  set fixed_metal_of($layer) $boxes
  return $boxes
}

# the L's inner corner, read back from the die outline
proc inner_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [odb::Polygon_getPoints [$block getDieAreaPolygon]] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [microns $x] [microns $y]]
    }
  }
  error "the die has no inner corner"
}

# Static drop at the typical corner's supply: memories and tiles at the
# powers that sign-off's drop check takes for them, and placed cells at the
# power that timing gives them.
proc estimate_drop {stage} {
  global drop_volts
  source flow/top/macro_power.tcl
  source $::env(KIT_RC)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set powers $macro_power_mw
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $powers $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $powers $master] / 1000.0}]
    }
  }
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage $drop_volts
    analyze_power_grid -net $net -voltage_file $::env(TOP_BUILD)/${stage}_$net.csv
  }
}
