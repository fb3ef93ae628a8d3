set timing_corners {ss ff}
set partition_timing 1
set clock_tree_built 1
source flow/top/open.tcl

set report_dir $::env(REPORT_DIR)

# supply cuts at the deck's V6 spacing
# The stacks from the rails to the M7 straps were built with their V6 cuts
# 34 nm apart, where the deck wants 45 nm. Their arrays are spaced out here
# inside the same metal, since building the grid at the wider pitch moved
# the placement and the clock tree and lost 45 ps (run top_42).
set cut_spacing 46
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6" || [$params getXCutSpacing] >= $cut_spacing} continue
  set cut [$params getXCutSize]
  set columns [$params getNumCutCols]
  set width [expr {$columns * $cut + ($columns - 1) * [$params getXCutSpacing]}]
  set spaced [expr {($width + $cut_spacing) / ($cut + $cut_spacing)}]
  set margin [expr {($width - ($spaced * $cut + ($spaced - 1) * $cut_spacing)) / 2}]
  $params setXCutSpacing $cut_spacing
  $params setNumCutCols $spaced
  $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $margin}]
  $params setXTopEnclosure [expr {[$params getXTopEnclosure] + $margin}]
  $via setViaParams $params
  puts "[$via getName]: $columns cuts at [expr {$width}] nm, now $spaced at $cut_spacing nm spacing"
}

# fill every row
filler_placement $filler_cells
global_connect
check_placement

# The router's patches are lost at extraction, so the layout is written first.
write_def $report_dir/final.def
write_verilog $report_dir/final.v
save_stage

# timing at both corners on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/final.spef
read_spef $report_dir/final.spef
read_budgets
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 > $report_dir/final_hold_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $report_dir/final_hold_ff.rpt

# every failing endpoint, for the route check
set failing $report_dir/final_failing.rpt
close [open $failing w]
foreach corner $timing_corners {
  foreach {check delay} {setup max hold min} {
    set out [open $failing a]
    puts $out "== $check $corner"
    close $out
    report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 1000000 -format end -digits 1 >> $failing
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -setup -corner ss > $report_dir/final_skew.rpt
report_clock_skew -hold -corner ff >> $report_dir/final_skew.rpt

# clock arrivals at the top's registers and the partitions' clock pins
set out [open $report_dir/final_clock_pins.rpt w]
foreach pin [get_pins -hierarchical */CLK] {
  puts $out [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach inst [get_cells -filter "ref_name =~ mcr_*"] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts $out [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $out

port_skew_report $report_dir/final_port_skew.rpt

# figures
set drc 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set out [open $report_dir/final_figures.txt w]
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "wns_ss_ps [format %.1f [sta::worst_slack -max]]"
puts $out "tns_ss_ps [format %.1f [sta::total_negative_slack -max]]"
puts $out "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $out "router_violations $drc"
close $out
