# no kit macros at this level
set macros {}

# floorplan
# Partitions stand on a 0.576 um grid, the common multiple of the M3 to M7
# track pitches, so that their pins lie on the top's tracks.
set partition_masters {mcr_ingress mcr_block}
set port_strip 4.0
set channel_width 12.0
set spine_height 45.0
set partition_grid 0.576
set macro_halo 1.08

# regions
set station_instances {u_db_station u_cr_station u_reset_pipeline}
set station_width 40.0
set bridge_instances {u_axi_bridge}
set bridge_width 40.0
# The bridge stands over the channel between blocks 1 and 2, halfway along
# the blocks' configuration pins, since its answer path from block 3 missed
# setup by 16.6 ps with the bridge beside the stations, 430 um away (run
# top_75), while the ingress's configuration pins had room.
set bridge_channel 1

# pins
set pin_sides {
  left {mci_* pb_in*}
  right {pb_out*}
  bottom {eg*}
  top {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
}
set horizontal_pin_layers {M4 M6}
# The north pins stay off M7, whose supply straps they would cross. With the
# M8 and M9 grid of the integration notes, scan_out[3] on M7 shorted to one.
set vertical_pin_layers {M5}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power
set rail_width 0.018
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
# M8 and M9 as the integration notes derive them, 2.0 um straps with VDD and
# VSS alternating at a 6.0 um pair pitch
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 4.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 4.0}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 50
set hold_margin 5
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 20.0
set clock_wire_length 200
set clock_wire_buffer BUFx12f_ASAP7_75t_L
set eco_max_transition 260
set setup_uncertainty 19
set hold_uncertainty 8
set crossing_hold_margin 15
set crossing_setup_room 10.0

# planned repeaters
# Nets whose pins lie more than repeater_span apart along the strip get
# repeaters at most repeater_spacing apart. On the extracted spine a bus wire
# takes about 27 ohm and 0.25 fF a um (run top_71), for which BUFx12f in SLVT
# is fastest at about 60 to 70 um a stage, some 0.7 ps a um. The ingress to
# u_db_station leg, 160 to 180 um, is left to the repair.
set repeater_span 200.0
set repeater_spacing 70.0
set repeater_cell BUFx12f_ASAP7_75t_SL

# routing
set long_net_span 150.0
set long_net_layers M4-M7
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.55
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chains 2
set scan_clocks {clk axi_clk}
