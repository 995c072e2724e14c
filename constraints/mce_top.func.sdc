# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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

# scan enable is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {flush_ready reg_ack reg_rdata* scan_out*}]
set_load 5 [get_ports {stream_valid stream_data* stream_last stream_tag*}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# flush port, abutting the tile buffer
set flush_inputs [get_ports {flush_valid flush_data* flush_last flush_tag*}]
set_input_delay {*}$core -max 360 $flush_inputs
set_input_delay {*}$core -min 0 $flush_inputs
set_output_delay {*}$core -max 360 [get_ports flush_ready]
set_output_delay {*}$core -min 0 [get_ports flush_ready]

# stream port to the L2 write path
set stream_outputs [get_ports {stream_valid stream_data* stream_last stream_tag*}]
set_input_delay {*}$core -max 445 [get_ports stream_ready]
set_input_delay {*}$core -min 0 [get_ports stream_ready]
set_output_delay {*}$core -max 445 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# register port, 45% of the reg_clk period
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$registers -max 2250 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set_output_delay {*}$registers -max 2250 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# scan ports, 40% of the period of their chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 80} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 355 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 355 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$registers -max 2000 [get_ports {scan_in[80]}]
set_input_delay {*}$registers -min 0 [get_ports {scan_in[80]}]
set_output_delay {*}$registers -max 2000 [get_ports {scan_out[80]}]
set_output_delay {*}$registers -min 0 [get_ports {scan_out[80]}]

# clock crossing
# The configuration and status handshakes cross through two-flop synchronizers, with their
# data held until acknowledged. A bound of one core period keeps the data ahead of its request.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
# A reset asserted up to 200 ps after an edge must reach every register through the
# synchronizer's clear by the next edge, and the timer takes the output delays of flush_ready,
# stream_valid and reg_ack off that bound. Release goes through the synchronizer, so hold is cut.
set_max_delay 661 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4773 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
