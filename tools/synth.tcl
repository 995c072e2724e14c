set top $env(DESIGN)
set out $env(SYNTH_DIR)

# slow corner, every threshold voltage
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
set_dont_use $env(DONT_USE)

# sources, with hardened blocks and macros left as boxes
set boxes {}
foreach module $env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$env(RTL_FILES)
set_reset_inputs $env(RESETS)

# registers stay as written, holding their own polarity, so that scan and the checks find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $env(THREADS)

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
