source flow/top/open.tcl

set report_dir $::env(REPORT_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

file delete -force $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

# timing at ss on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# figures
set cells 0
set slvt 0
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set std_area [expr {$std_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set congested 0
if {[file exists $report_dir/congestion.rpt]} {
  set congested [llength [regexp -all -inline {violation type} [read [open $report_dir/congestion.rpt]]]]
}
set die [$block getDieArea]
set figures [dict create \
  die_um [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]] \
  cells $cells \
  std_area_um2 [format %.1f $std_area] \
  core_area_um2 [format %.1f [expr {[microns [$die dx]] * [microns [$die dy]]}]] \
  slvt_share [format %.3f [expr {double($slvt) / $cells}]] \
  wns_ps [format %.1f [sta::worst_slack -max]] \
  tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_ps [format %.1f [sta::worst_slack -min]] \
  congested_gcells $congested]
set out [open $report_dir/figures.txt w]
dict for {name value} $figures {
  puts $out "$name $value"
}
close $out
puts $figures

write_def $report_dir/placed.def
save_stage
