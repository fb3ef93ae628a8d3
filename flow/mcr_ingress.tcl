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

# The group table's two pairs (42.08 um) flush with the west edge and 14 um of
# output register between them and the east edge set the least core width.
# Below it the 14 um edge rule cannot be met.
set min_core_width 56.08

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
