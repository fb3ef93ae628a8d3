set session_start [clock milliseconds]
source scripts/flat_open.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set figures [open $report_dir/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner_tag"
puts $figures "mean_clock_arrival_ps [format %.1f [mean_clock_arrival clk]]"

# worst slack, total negative slack and failing endpoints
# Setup is judged at the slow corner only, hold at both.
set sides {min hold}
if {$corner eq "slow"} {
  set sides {max setup min hold}
}
foreach {side check} $sides {
  puts $figures "${check}_wns_ps [format %.1f [sta::worst_slack -$side]]"
  puts $figures "${check}_tns_ps [format %.1f [sta::total_negative_slack -$side]]"
  puts $figures "${check}_violations [sta::endpoint_violation_count $side]"
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $report_dir/$check.rpt
  report_checks -path_delay $side -group_path_count 100 -sort_by_slack -format end -digits 1 \
    > $report_dir/${check}_endpoints.rpt
}

# worst slack of the endpoints inside each partition instance
foreach {side check} $sides {
  foreach part [concat {*}[dict values $instances]] {
    set paths [find_timing_paths -to [get_cells $part/*] -path_delay $side -group_path_count 1 -sort_by_slack]
    puts $figures "part_${check}_$part [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}

# unconstrained endpoints
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
puts $figures "unconstrained $unconstrained"
set channel [open $report_dir/unconstrained.rpt w]
puts -nonewline $channel $text
close $channel

# bus segments of the functional mode
# A segment runs from the clock pins of its start registers, or from ports,
# to the data pins of its end registers, or to ports. The registers inside
# the partitions are those that the partition pins of the bus reach.
if {$mode eq "func"} {
  set segments {}
  set e0 [get_fanin -to [get_pins u_ingress/db_*] -startpoints_only]
  set c2 [get_fanout -from [get_pins u_ingress/cr_return*] -endpoints_only]
  set stage1 [get_pins u_pb_stage1.*/CLK]
  set stage2 [get_pins u_pb_stage2.*/CLK]
  set db_station [get_pins u_db_station.*/CLK]
  set cr_station [get_pins u_cr_station.*/CLK]
  lappend segments pb_in:u_pb_stage1 [get_ports pb_in*] [get_pins u_pb_stage1.*/D]
  lappend segments u_pb_stage1:u_pb_stage2 $stage1 [get_pins u_pb_stage2.*/D]
  lappend segments u_pb_stage2:pb_out $stage2 [get_ports pb_out*]
  lappend segments e0:u_db_station $e0 [get_pins u_db_station.*/D]
  foreach index {0 1 2 3} {
    set e2($index) [get_fanout -from [get_pins u_block$index/db_*] -endpoints_only]
    lappend segments u_db_station:u_block$index.e2 $db_station $e2($index)
  }
  foreach index {0 1 2 3} {
    set c0($index) [get_fanin -to [get_pins u_block$index/cr_return] -startpoints_only]
    lappend segments u_block$index.c0:u_cr_station $c0($index) [get_pins u_cr_station.*/D]
  }
  lappend segments u_cr_station:c2 $cr_station $c2

  # worst path of each segment
  foreach {side check} $sides {
    foreach {name from to} $segments {
      set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "flat timing: no path for segment $name"
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $figures "segment $name $side [format %.1f [get_property $path slack]] $start $end"
    }
  }

  # partition registers where the buses enter and leave
  set registers [open $report_dir/registers.txt w]
  foreach {stage pins} [list e0 $e0 c2 $c2] {
    foreach pin $pins {
      puts $registers "$stage [get_full_name [get_property $pin instance]]"
    }
  }
  foreach index {0 1 2 3} {
    foreach {stage pins} [list e2 $e2($index) c0 $c0($index)] {
      foreach pin $pins {
        puts $registers "$stage [get_full_name [get_property $pin instance]]"
      }
    }
  }
  close $registers

  # worst path to each end of a segment, with its nets
  file mkdir $report_dir/segments
  foreach {name from to} $segments {
    report_checks -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -fields {net} -digits 1 \
      -no_line_splits > $report_dir/segments/[string map {: -} $name].rpt
  }
}

puts $figures "session_seconds [expr {([clock milliseconds] - $session_start) / 1000}]"
puts $figures "complete 1"
close $figures
