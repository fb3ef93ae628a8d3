set macros {fakeram_256x64 fakeregfile_64x64}

# floorplan
set utilization 0.64
set die_height 216.0
set core_margin 2.16
set macro_halo 1.08
set pin_channel 8.64
set staging_master fakeregfile_64x64
set table_master fakeram_256x64
set macro_orientations {R0 MY}

# The specification's die-area goal, which at full height packs the scan
# netlist above its 64% start.
set max_die_area 11500.0

# pins
set pin_sides {
  left {mci_* pbf_in*}
  right {db_* cr_return* cfg_* pbf_out*}
  top {clk rst_n scan_en scan_in* scan_out*}
}
set spine_height 45.36
set vertical_pin_layers {M5}
set horizontal_pin_layers {M4 M6}
set scan_pin_layer M3

# power
# Each staging register file draws about 15 mA, so it gets 0.312 um pairs of
# its own, and the offset centres one of them on the 8.36 um file. Of two
# files back to back, each loses the pair on its neighbour's side to that
# macro's halo. The group table SRAMs keep the core straps alone, because the
# distribution bus crosses them on M5 and the pairs took 42% of its tracks.
set core_strap_pitch 4.32
set macro_strap_pitch 1.8
set macro_strap_width 0.312
set macro_strap_offset 0.388
set macro_strap_masters {fakeregfile_64x64}
set macro_grid_halo {1.08 0.54 1.08 0.54}
set channel_strap_reach 1.5
set channel_strap_width 0.12

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.70

# scan
set scan_chains 2
