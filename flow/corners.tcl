set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/$level.tcl

# corners
# Setup is closed at slow and hold at slow and fast. A timing view session
# loads the one corner that it writes (CORNERS).
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_tag [dict create slow SS fast FF typical TT]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT SLVT} {
    foreach lib [list \
        AO_${vt}_${tag}_nldm_211120.lib.gz \
        INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz \
        SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# router settings and steps
source $::env(PARTITION_HOOK)

# level switches of the repair
if {![info exists budget_per_corner]} {
  set budget_per_corner 0
}
if {![info exists rebalance_hold]} {
  set rebalance_hold 0
}

# port budgets as sign-off times them
# Sign-off times one corner a session and counts the port budgets from the
# register nearest that corner's mean clock arrival. With SS and FF loaded
# together the constraints take one register between the two. Where a level
# sets budget_per_corner, the late bounds count from the register nearest the
# SS mean and the early ones from the register nearest the FF mean, as in the
# top's last repair. Call it once the parasitics are in place.
proc read_budgets {} {
  set ::budget_reference [dict create]
  if {[llength $::corners] > 1} {
    set found [::clock_arrival::sinks clk]

    # the one register for both corners, for comparison
    set means [dict map {corner pins} $found { ::clock_arrival::mean $pins }]
    set shared {}
    dict for {pin time} [dict get $found slow] {
      if {![dict exists $found fast $pin]} continue
      set off [expr {max(abs($time - [dict get $means slow]), abs([dict get $found fast $pin] - [dict get $means fast]))}]
      lappend shared [list $off [get_full_name $pin] $time [dict get $found fast $pin]]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $shared]] 0] off name slow fast
    puts [format "clk shared reference %s, %.1f ps at slow, %.1f ps at fast" $name $slow $fast]

    foreach {bound corner} {max slow min fast} {
      set pins [dict get $found $corner]
      set mean [::clock_arrival::mean $pins]
      set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time }]
      set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
      dict set ::budget_reference clk $bound [list -clock clk -reference_pin [lindex $nearest 2]]
      puts [format "clk %s budgets from %s, %.1f ps at %s (mean %.1f ps)" \
        $bound [lindex $nearest 1] [lindex $nearest 3] $corner $mean]
    }
  }
  read_sdc $::env(SDC)
}
if {$budget_per_corner && [info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
  read_budgets
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}

# timing summary
proc report_stage {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  foreach corner $::corners {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
  }
}
