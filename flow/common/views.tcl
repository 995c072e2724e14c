set clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

# parasitics and timing model of this session's one corner
set corner $env(CORNERS)
set name $env(DESIGN)_$corner
extract_parasitics -ext_model_file $env(KIT_RCX)
write_spef $env(STAGE_DIR)/$name.spef
read_spef $env(STAGE_DIR)/$name.spef
write_timing_model -library_name $name -cell_name $env(DESIGN) $env(STAGE_DIR)/$name.lib
