source flow/open.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# taps already in each row
set tap [[ord::get_db] findMaster $tap_master]
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
  }
}

# bare rows
# Row pieces under 14 um beside a macro can be left without a tap by the stock
# insertion. Each bare piece gets one at its west end and then one every tap
# distance, so no cell lies farther than that from a tap.
set added 0
set step [expr {int($tap_distance * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped} {
    continue
  }
  for {set x [$box xMin]} {$x + [$tap getWidth] <= [$box xMax]} {incr x $step} {
    set inst [odb::dbInst_create $block $tap "row_tap_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps added in bare rows: $added"

save_stage
