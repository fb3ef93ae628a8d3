set macros {fakeram_256x64 fakeregfile_128x64}

# floorplan
set utilization 0.62
set die_height 170.64
set core_margin 2.16
set macro_halo 1.08
set pin_channel 8.64
set buffer_master fakeregfile_128x64
set table_master fakeram_256x64
set south_row_y 16.2
set macro_orientations {R0 MY}

# pins
set pin_sides {
  top {db_* cr_return cfg_* clk rst_n scan_en scan_in* scan_out*}
  bottom {egr_*}
  left {pbf_in*}
  right {pbf_out*}
}
set bus_pin_center 120
set vertical_pin_layers {M5}
set horizontal_pin_layers {M4 M6}
set scan_pin_layer M3

# power
set pin_strap_offset 2.049
set macro_strap_pitch 1.8
set channel_strap_reach 1.5
set channel_strap_south_reach 0
set channel_strap_width 0.312
set channel_strap_north_width 0.216
set open_core_strap_pitch 2.7

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.70

# repair
set budget_per_corner 1
set rebalance_hold 1
set routed_hold_margin 8

# scan
set scan_chains 4
