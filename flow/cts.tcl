set ::clock_tree_built 0
source flow/corners.tcl

# clock tree
# The tree is LVT, with BUFx12 at the root and trunks. Its skew limit keeps
# the port registers close to the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$clock_tree_limits
report_clock_latency -digits 1

# port budgets count from the mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
if {$budget_per_corner} {
  read_budgets
}
report_stage

# repair
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
repair_timing -setup -setup_margin 5

detailed_placement
check_placement
estimate_parasitics -placement
report_stage
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 20 -digits 1 > $::env(REPORT_DIR)/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $::env(REPORT_DIR)/cts_hold.rpt

save_stage
