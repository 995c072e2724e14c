# floorplan
set site asap7sc7p5t
set channel_limit 12.0
set place_step 0.432
set bank_channel 20.0
set north_bank_inset 10.8
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_orientations {R0 MX MY R180}

# pins
set flush_reach 70.0
set flush_top_layer M7
set flush_right_layer M6
set stream_layer M4
set north_layer M5
set tile_scan_layer M4

# power grid, pins on the M9 straps
set rail_width 0.018
set grid_pin_layer M9
set straps {
  M5 {width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
  M7 {width 0.544 spacing 0.480 pitch 10.80 offset 5.400}
  M8 {width 1.600 spacing 1.600 pitch 10.80 offset 5.400}
  M9 {width 1.600 spacing 1.600 pitch 10.80 offset 5.400}
}
set plane_memory_straps {
  M5 {width 0.216 spacing 0.096 pitch 2.70 offset 0.300}
  M6 {width 0.416 spacing 0.096 pitch 2.70 offset 0.600}
}
set plane_memory_halo {1.08 0.54 1.08 0.54}
set drop_volts 0.7

# placement and global routing
set north_spine_cells {u_north_pk_spine.* u_feeder.u_north_spine.*}
set east_spine_cells {u_east_pk_spine.* u_feeder.u_east_spine.*}
set spine_free_cells {*.pk_req_valid* *.pk_req_word* *.pk_release* *.lane_q*}
set spine_logic_levels 8
set detour_limit 20.0
set north_pocket {width 36.0 below 18.0 above 2.16}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set clock_chains 16
set register_chains 1
set scan_chain_length 1000
set setup_margin 0
set port_buffer BUFx2_ASAP7_75t_L
set bus_driver BUFx12f_ASAP7_75t_L
set bus_driver_drop 20.0
set bus_repeater BUFx8_ASAP7_75t_L
set bus_repeat_reach 40.0
set slew_margin 30
set scan_enable_reach 40.0
set cap_margin 20
set source_repeater BUFx6f_ASAP7_75t_L
set source_repeat_reach 50.0
set routing_adjustment 0.25
