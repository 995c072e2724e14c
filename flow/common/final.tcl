set clock_tree_built 1
source flow/common/load.tcl

# layout, netlist and abstract of the last routed database
write_def $env(STAGE_DIR)/$env(DESIGN).def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $env(STAGE_DIR)/$env(DESIGN).v
write_block_abstract $env(STAGE_DIR)/$env(DESIGN).lef

# cells stay instances of the kit's own layouts
write_layout_gds $env(KIT_LYT) $env(KIT_GDS) $env(STAGE_DIR)/$env(DESIGN).gds
