source flow/top/settings.tcl
read_db $env(HANDOFF_INPUT)
write_verilog -remove_cells $tap_cell $env(HANDOFF_OUTPUT)
