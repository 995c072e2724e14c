source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
set final $::env(TOP_FINAL)

if {[info exists ::env(TOP_CORNER)]} {
  # parasitics of one corner, in a session that has that corner alone
  set corner $::env(TOP_CORNER)
  set upper [string toupper $corner]
  foreach library [concat $::env(${upper}_LIBS) $::env(TOP_${upper}_MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $::env(TOP_BUILD)/spot.odb
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  source $::env(KIT_RC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $final/mce_top_$corner.spef
} else {
  read_timing
  read_db $::env(TOP_BUILD)/spot.odb

  # layout and netlist of the last routed database
  write_def $final/mce_top.def
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $final/mce_top.v

  # Cells and tiles stay instances of their own layouts. The kit's memories
  # have no layout, so their cells stay empty and sign-off takes them as
  # black boxes by their LEF pins.
  write_layout_gds $::env(KIT_LYT) [concat $::env(KIT_GDS) $::env(TOP_TILE_GDS)] \
    $final/mce_top.gds [join $memory_masters |]
}
