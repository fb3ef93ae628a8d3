# passing bus feedthrough
place_passing_bus pbf_in 0
place_passing_bus pbf_out $die_width

# scan ports
# Each chain owns a strip of the block and starts and ends on the north edge
# above it, which is where the top's scan ports for this block stand. They are
# on M3 so that the bus group keeps an unbroken run of M5 slots.
set strip [expr {$die_width / $scan_chains}]
set top_y [microns [[$block getDieArea] yMax]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer $scan_pin_layer \
    -location [list [expr {($chain + 0.25) * $strip}] $top_y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $scan_pin_layer \
    -location [list [expr {($chain + 0.75) * $strip}] $top_y] -force_to_die_boundary
}

# distribution bus and credit return
# The group is centred about 120 um from the west edge, toward the east side
# where the spine's stations feed it.
set bus [concat [ports_named db_valid {db_beat.*} db_enable {db_subset.*}] [ports_named {db_data.*}] cr_return]
set pin_pitch 0.096
set span [expr {[llength $bus] * $pin_pitch}]
set bus_east [expr {min($bus_pin_center + $span / 2, $die_width - $core_margin)}]
set bus_west [expr {$bus_east - $span}]
set_io_pin_constraint -pin_names $bus -region top:$bus_west-$bus_east
set_io_pin_constraint -group -order -pin_names $bus

# configuration, clock, reset and scan enable
set config [ports_named {cfg_.*} clk rst_n scan_en]
set_io_pin_constraint -pin_names $config -region top:$core_margin-$bus_west

# egress
set egress [concat [ports_named {egr_data.*}] [ports_named {egr_link\[.*} egr_sop egr_eop egr_valid] [ports_named {egr_link_ready.*}]]
set_io_pin_constraint -pin_names $egress -region bottom:*
set_io_pin_constraint -group -order -pin_names $egress

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance $core_margin
