# passing bus feedthrough
place_passing_bus pbf_in 0
place_passing_bus pbf_out $die_width

# scan ports, one strip a chain as in the block
# The west strip's north edge is mostly macros, so its ports stand over the
# pin channel of the north-west SRAM and over the last staging word, where the
# west chain's nearest flops lie. Each port then finds a flop of its own.
set strip [expr {$die_width / $scan_chains}]
set west_channel [expr {$core_margin + $table_width + $pin_channel / 2}]
set scan_x [dict create \
  scan_in\[0\] [expr {$core_margin + $table_width + $pin_channel + $staging_width / 2}] \
  scan_out\[0\] $west_channel \
  scan_in\[1\] [expr {1.25 * $strip}] \
  scan_out\[1\] [expr {1.75 * $strip}]]
dict for {port x} $scan_x {
  place_pin -pin_name $port -layer $scan_pin_layer -location [list $x $die_height] -force_to_die_boundary
}

# multicast ingress, in bit order below the passing bus
set passing_bus_bottom [expr {[lindex $passing_bus_base 1] - 1.0}]
set ingress [concat [ports_named {mci_data.*}] [ports_named {mci_side.*}] mci_valid mci_ready]
set_io_pin_constraint -pin_names $ingress -region left:$core_margin-$passing_bus_bottom
set_io_pin_constraint -group -order -pin_names $ingress

# distribution bus, credits and configuration
# These face the spine, so they stay within its height at the top of the east
# edge, and clear of the east SRAM. There are too many for one layer in order,
# so the pin placer spreads them over M4 and M6 by wire length.
set spine_bottom [expr {max($die_height - $spine_height, $east_macro_top)}]
set spine [ports_named {db_.*} {cr_return.*} {cfg_.*}]
set_io_pin_constraint -pin_names $spine -region right:$spine_bottom-[expr {$die_height - $core_margin}]

set control [ports_named clk rst_n scan_en]
set_io_pin_constraint -pin_names $control -region top:*

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance $core_margin
