# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {pk_hdr_valid pk_hdr_mode* pk_hdr_length* pk_hdr_words* pk_hdr_plane* pk_data*}]
set_load 3 [get_ports scan_out*]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# arm bus and packer requests from the spine register
set spine_inputs [get_ports {bus_* tile_index* pk_hdr_take pk_req_* pk_release}]
set_input_delay {*}$core -max 520 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# headers and words to the spine register
set spine_outputs [get_ports {pk_hdr_valid pk_hdr_mode* pk_hdr_length* pk_hdr_words* pk_hdr_plane* pk_data*}]
set_output_delay {*}$core -max 430 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# synchronized core reset, asserted through the top's synchronizer clear
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports take 70% of the period here, because the top's scan ports
# already spend 40% outside it and its wires to the tiles need the rest.
set_input_delay {*}$core -max 620 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 620 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
