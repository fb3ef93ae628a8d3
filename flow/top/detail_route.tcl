set timing_corners {ss ff}
set partition_timing 1
set clock_tree_built 1
source flow/top/open.tcl

set report_dir $::env(REPORT_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# long nets on the upper layers
# Left to itself the router took bus nets into block 3 over up to 82 um of
# M2, and the bus then missed setup there by up to 80 ps.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > [dbu $long_net_span]} {
    lappend long_nets [$net getName]
  }
}
puts "long nets on $long_net_layers: [llength $long_nets]"
route_on_layers $long_nets $long_net_layers

# global route and repair on its parasitics
global_route -congestion_report_file $report_dir/congestion_route.rpt
# Hold is left to the repair on extracted wires below, because on global-route
# estimates the clock trunks come out some 80 ps late, and hold repair there
# added thousands of buffers that the routed trees did not need.
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion_route.rpt

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# axi_clk against clk on the routed trees
# The trees are built and balanced on estimates, which left axi_clk up to
# 60 ps off clk once routed. The delay chain at the root of axi_clk is set
# again on extracted wires, and the touched nets are routed anew.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/route.spef
read_spef $report_dir/route.spef
set chain [get_cells axi_clk_delay*]
set outputs [lmap inst $chain { get_property [get_pins [get_full_name $inst]/Y] arrival_max_rise }]
set stage_delay [expr {([tcl::mathfunc::max {*}$outputs] - [tcl::mathfunc::min {*}$outputs]) / ([llength $chain] - 1)}]
set late [expr {[bridge_arrival axi_clk] - [bridge_arrival clk]}]
# Rounded up, so that axi_clk ends no later than clk, because the paths from
# axi_clk to clk have the least setup margin.
set surplus [expr {int(ceil($late / $stage_delay))}]
puts [format "axi_clk: %.1f ps after clk at the bridge, %d stages of %.1f ps, %d to remove" \
  $late [llength $chain] $stage_delay $surplus]

set touched {}
set chain_names [lmap inst $chain { get_full_name $inst }]
unset_dont_touch $chain
if {$surplus > 0} {
  set removed [lrange $chain_names 0 [expr {$surplus - 1}]]
  foreach name $removed {
    foreach pin [get_pins $name/*] {
      lappend touched [get_full_name [get_nets -of_objects $pin]]
    }
  }
  remove_buffers [get_cells $removed]
} elseif {$surplus < 0} {
  set root [get_nets -of_objects [get_ports axi_clk]]
  lappend touched [get_full_name $root]
  for {set i $surplus} {$i < 0} {incr i} {
    set inst [insert_buffer -buffer_cell $clock_delay_cell -net $root -buffer_name axi_clk_delay -net_name axi_clk_delay]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
  }
}
set_dont_touch [get_cells axi_clk_delay*]

# clk balanced again on the routed trees
# The estimates put the top's wire-bound tree up to 40 ps away from the
# routed one, against the partitions' own trees in their views. Taking
# stages off the partitions alone moved the routes of the distribution bus
# into block 3 by 90 ps (run top_28), so every leaf is set again.
lappend touched {*}[balance_clock clk]

# The changed clock nets are routed and extracted before the repair, which
# otherwise times them on stale wires.
detailed_placement
destroy_wires $touched
global_route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/route.spef
read_spef $report_dir/route.spef
set touched {}

# setup and hold on extracted wires
# scan_en stays free for hold, so that shift paths get their hold cells too.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Hold cells on the crossings between the clocks can cost setup there, so
# setup is repaired once more in functional mode.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
}
detailed_placement
check_placement

destroy_wires $touched

# The extraction drops the router's patches, so the router runs once more,
# also where no net was touched.
global_route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

save_stage
