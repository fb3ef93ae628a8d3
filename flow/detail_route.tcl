set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(REPORT_DIR)

# macro pin columns
# The SRAM and register file pins are 24 nm squares on M4 at the macro edge,
# with supply bars 24 nm behind some of them. Dropped onto from M5, a pin gets
# a minimum-area patch that reaches the bars (3,451 markers on the block).
# M5 is kept off the pin columns, so that every pin is entered on M4 from
# outside the macro. finish.tcl removes these blockages.
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.036 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

check_placement
estimate_parasitics -global_routing
report_stage

save_stage
