# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view alone, so they take twice the derate
foreach sram {fakeram7_64x256 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# scan enable is held high while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {flush_ready reg_ack reg_rdata* scan_out*}]
set_load 5 [get_ports {stream_valid stream_data* stream_last stream_tag*}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# every port at 40% of the period, on the clock of its logic
set core_inputs {flush_valid flush_data* flush_last flush_tag* stream_ready}
set core_outputs {flush_ready stream_valid stream_data* stream_last stream_tag*}
for {set chain 0} {$chain < 80} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[80]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[80]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$registers -max 4000 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set_output_delay {*}$registers -max 4000 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# clock crossing
# The shift clocks come from separate tester channels, so the handshake paths keep the
# functional bound of one core period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
# As in the functional mode, a reset asserted up to 200 ps after an edge reaches every
# register by the next edge. Release goes through the synchronizer, so hold is cut.
set_max_delay 9773 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 9773 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
