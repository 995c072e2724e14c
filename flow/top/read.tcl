source flow/common/checks.tcl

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
