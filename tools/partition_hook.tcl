# router settings for the partitions from the clock tree on, sourced by
# flow/corners.tcl once the design is read

# estimates follow the extraction rules
set_extraction_rules_file $platform/rcx_patterns.rules

# The tree builder spends skew on data paths unless a limit bounds it. The
# slew aim at the register pins leaves room under the 60 ps limit at typical.
set clock_tree_limits {-max_skew 25 -max_sink_slew 60}

# repair_design leaves ports under case analysis alone unless told
proc buffer_case_ports {} {
  repair_design -case_ports
}

proc keep_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# repair on extracted parasitics, rerouted and extracted again each round
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin
}
