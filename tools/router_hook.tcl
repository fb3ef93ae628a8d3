# router settings for the top's stages, sourced once the design is read

# The repair buffers nets into and over the hardened partitions against
# crosstalk, which no limit of this design asks for. At the top it put about
# sixteen small buffers on each bit of the distribution bus, which then missed
# setup into block 3 by 165 ps.
set_signoff_parts -noise_cures 0

# repair on extracted parasitics, rerouted and extracted again each round
# Three rounds that each had to gain 0.2% of the period stopped at -16 ps
# on the paths from block 3 to the bridge. Six rounds that route for any
# gain met them (+0.6 ps).
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -rounds 6 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# Area counts for little in the top's spine and channels, so the repair may
# spend more of it on the last picoseconds of the long crossings than its
# default price allows.
set_opt_config -area_per_period 20

# nets kept to a range of routing layers, also behind the buffers that later
# repairs put on them
proc route_on_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}
