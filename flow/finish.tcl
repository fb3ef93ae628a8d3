set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(REPORT_DIR)
set view_dir [file dirname $::env(OUTPUT_DB)]

# pin column blockages of the routing stages
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# supply via landings on M4
# The grid generator sizes a via's M4 landing to the supply bar below it. The
# staging register files' M4 bars are 96 nm tall, and a drawn M4 shape whose
# height is an even multiple of the 24 nm wire width breaks M4.W.3. Each such
# landing is made 24 nm shorter at its top edge, so that it stays inside the
# bar, keeps its edges on the 24 nm grid and keeps every cut.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set trimmed [dict create]
foreach via [$block getVias] {
  set boxes [$via getBoxes]
  set landing ""
  foreach box $boxes {
    if {[$box getTechLayer] eq $m4} {
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height % (2 * $m4_width) == 0} {
        set landing $box
      }
    }
  }
  if {$landing eq ""} continue
  set copy [odb::dbVia_create $block "[$via getName]_M4W3"]
  foreach box $boxes {
    set top [$box yMax]
    if {$box eq $landing} {
      set top [expr {$top - $m4_width}]
    }
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top
  }
  dict set trimmed [$via getName] $copy
}
set landings {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [dict exists $trimmed [[$sbox getBlockVia] getName]]} {
        lappend landings [list $swire $sbox]
      }
    }
  }
}
set relanded 0
foreach entry $landings {
  lassign $entry swire sbox
  set copy [dict get $trimmed [[$sbox getBlockVia] getName]]
  lassign [$sbox getViaXY] x y
  set shape [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $copy $x $y $shape
  incr relanded
}
puts "supply vias with a shorter M4 landing: $relanded, of [dict size $trimmed] kinds"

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

# every failing endpoint, for the route check
set failing $report_dir/final_failing.rpt
close [open $failing w]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set out [open $failing a]
    puts $out "== $check $corner"
    close $out
    report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 1000000 -format end -digits 1 >> $failing
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
