source flow/top/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# planned repeaters on the long nets of the spine, ahead of the repair
repeat_long_nets $repeater_span $repeater_spacing $repeater_cell

repair_design
repair_timing -setup

detailed_placement
check_placement

save_stage
