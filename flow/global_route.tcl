set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(REPORT_DIR)

# scan enable tree
# scan_en is under case analysis in the functional constraints, which keeps
# repair off its net. It still switches in shift mode, so it is buffered here.
estimate_parasitics -placement
buffer_case_ports

detailed_placement

# passing bus
# Each bit crosses the partition from its buffer at the west edge. Half of the
# pins are on M4, whose resistance alone took 34 ps of the ingress's 61 ps, so
# every crossing is kept on M6.
keep_on_layers $max_routing_layer [get_nets -of_objects [get_ports pbf_out*]]

# global route
global_route -congestion_report_file $report_dir/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_stage

# repair on the global routes
# Feedthrough hold is kept out of the repair. The router's timer takes an
# output delay's reference latency at the other extreme from sign-off. In the
# ingress that closes the window for the crossing (setup allows up to 26 ps,
# hold wants at least 43 ps), where sign-off allows 8 to 61 ps.
set_false_path -hold -from [get_ports pbf_in*] -to [get_ports pbf_out*]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_route.rpt

check_placement
estimate_parasitics -global_routing
report_stage
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

save_stage
