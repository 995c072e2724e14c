# floorplan
set site asap7sc7p5t
set die_width 99.198
set die_height 97.20
set core_margin 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_orientations {R0}
set target_utilization 58

# pins, all on the edge that faces the spine in R0
set pin_edge north
set pin_layer M5
set pin_width 0.024
set pin_depth 0.440
set pin_margin 1.0
set pin_order {
  rst_n tile_index scan_en scan_in scan_out
  bus_valid bus_block bus_row bus_data bus_config bus_cand_plane bus_cand_valid
  pk_hdr_valid pk_hdr_mode pk_hdr_length pk_hdr_words pk_hdr_plane
  pk_hdr_take pk_req_valid pk_req_word pk_data pk_release
}
set clock_pin clk
set port_buffer BUFx2_ASAP7_75t_L

# power grid, pins on the M6 straps
set pin_band 1.0
set rail_width 0.018
set grid_pin_layer M6
set straps {
  M5 {width 0.216 spacing 0.072 pitch 2.70 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.000}
}

# placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.65
set scan_chains 8
set scan_chain_length 1000
set scan_enable_delay 355
set slvt_limit 35

# clock tree and timing repair, margins in ps
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set setup_margin 10
set hold_margin 8

# global route, no antenna rules in the kit
set routing_adjustment 0.25
set antenna_diode ""
set antenna_margin 10

# detailed route and fill
set route_iterations 64
set filler_cells [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# routed repair
set eco_setup_margin 0
set eco_hold_margin 6
