set timing_corners {ss ff}
set partition_timing 1
source flow/top/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock trees in lvt
# Each partition's clock pin is a sink with the insertion delay of its timing
# view, so the tree meets that pin early by the partition's latency.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(CTS_ARGS)

# port budgets follow the tree
set clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# clk balanced through the hierarchy
# The tree builder left the top's registers up to 150 ps apart, with
# u_pb_stage2 alone some 110 ps after the others, and the partitions' pins up
# to 60 ps apart, which broke the port skew limit and the passing bus's output
# budget. Two rounds, since the stages of the first shift their neighbours.
balance_clock clk
balance_clock clk

# axi_clk balanced to clk at the bridge
# The two trees are built apart, and the small axi_clk tree ends some 300 ps
# before clk. A chain of buffers at its port delays it until its mean arrival
# at the bridge's registers reaches that of clk there, so that the
# single-cycle paths between the clocks need no hold cells. The chain is kept
# from repair, which would size it down and undo the balance.
set axi_root [get_nets -of_objects [get_ports axi_clk]]
set axi_port [[$block findBTerm axi_clk] getBBox]
set axi_location [list [microns [$axi_port xCenter]] [microns [expr {[$axi_port yMin] - [dbu 2.0]}]]]
set stages 0
while {[bridge_arrival axi_clk] + $clock_delay_step / 2.0 < [bridge_arrival clk]} {
  set stage [insert_buffer -buffer_cell $clock_delay_cell -net $axi_root -location $axi_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set_dont_touch $stage
  estimate_parasitics -placement
  incr stages
}
puts [format "axi_clk: %d delay stages, mean arrival at the bridge %.1f ps against %.1f ps of clk" \
  $stages [bridge_arrival axi_clk] [bridge_arrival clk]]

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup > $::env(REPORT_DIR)/cts_skew.rpt
report_clock_latency >> $::env(REPORT_DIR)/cts_skew.rpt

# repair
# Setup is repaired in functional mode, where scan_en is held low. Hold is
# repaired with scan_en free, so that shift paths get their hold cells too.
repair_design
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage
