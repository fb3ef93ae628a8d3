source flow/open.tcl

set report_dir $::env(REPORT_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# timing at ss
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $report_dir/timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# figures
set std_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set figures [dict create \
  cells $cells \
  std_area_um2 [format %.1f $std_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization [format %.3f [expr {($std_area + $macro_area) / $core_area}]] \
  slvt_share [format %.3f [expr {double($slvt) / $cells}]] \
  wns_ps [format %.1f [sta::worst_slack -max]] \
  tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_ps [format %.1f [sta::worst_slack -min]]]

# congestion
file delete -force $report_dir/congestion.rpt
global_route -verbose -congestion_report_file $report_dir/congestion.rpt -allow_congestion
set congested 0
if {[file exists $report_dir/congestion.rpt]} {
  catch {exec grep -c "violation type" $report_dir/congestion.rpt} congested
}
dict set figures overflow_gcells $congested

set out [open $report_dir/figures.txt w]
dict for {name value} $figures {
  puts $out "$name $value"
}
close $out
puts $figures
