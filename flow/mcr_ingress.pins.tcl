# passing bus feedthrough
place_passing_bus pbf_in 0
place_passing_bus pbf_out $die_width

# scan ports, one strip a chain as in the block
set strip [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer $scan_pin_layer \
    -location [list [expr {($chain + 0.25) * $strip}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $scan_pin_layer \
    -location [list [expr {($chain + 0.75) * $strip}] $die_height] -force_to_die_boundary
}

# multicast ingress, in bit order below the passing bus
set passing_bus_bottom [expr {[lindex $passing_bus_base 1] - 1.0}]
set ingress [concat [ports_named {mci_data.*}] [ports_named {mci_side.*}] mci_valid mci_ready]
set_io_pin_constraint -pin_names $ingress -region left:$core_margin-$passing_bus_bottom
set_io_pin_constraint -group -order -pin_names $ingress

# distribution bus, credits and configuration
# These face the spine, so they stay within its height at the top of the east
# edge. There are too many for one layer in order, so the pin placer spreads
# them over M4 and M6 by wire length.
set spine_bottom [expr {$die_height - $spine_height}]
set spine [ports_named {db_.*} {cr_return.*} {cfg_.*}]
set_io_pin_constraint -pin_names $spine -region right:$spine_bottom-[expr {$die_height - $core_margin}]

set control [ports_named clk rst_n scan_en]
set_io_pin_constraint -pin_names $control -region top:*

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance $core_margin
