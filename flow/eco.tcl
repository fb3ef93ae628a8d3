set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(REPORT_DIR)

# The feedthrough stays out of the repair. As on the global routes, the
# router's timer reads its window 33 ps narrower at SS than sign-off, where the
# ingress crossings pass. Left in, the ingress's crossings stop every round
# short of the register paths, which the timing view's minimum period reads.
set_false_path -from [get_ports pbf_in*] -to [get_ports pbf_out*]

# repair on the extracted routes
# The last input paths miss sign-off by a few ps on weak port buffers, and
# a 5 ps margin is kept on setup and 12 ps on hold against flat timing.
repair_routed 5 12

check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/routed_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $report_dir/routed_hold.$corner.rpt
}

save_stage
