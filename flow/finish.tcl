set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(REPORT_DIR)
set view_dir [file dirname $::env(OUTPUT_DB)]

# pin column blockages of the routing stages
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# layout checks
check_antennas -report_file $report_dir/antenna.rpt
drt::check_drc -output_file $report_dir/final_drc.rpt

# views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage
write_def $view_dir/final.def
write_verilog $view_dir/final.v
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $view_dir/final.spef
}
report_stage
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $report_dir/final_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $report_dir/final_hold.$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
