set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(REPORT_DIR)

# margins
# The repair keeps 5 ps of setup and 12 ps of hold against flat timing. A
# level that times its budgets per corner may set routed_hold_margin lower,
# since the flow's hold then reads within 2 ps of sign-off's.
set setup_margin 5
set hold_margin 12
if {[info exists routed_hold_margin]} {
  set hold_margin $routed_hold_margin
}

# extracted routes, per corner as sign-off reads them
if {$budget_per_corner || $rebalance_hold} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $report_dir/eco.spef
  }
}
if {$budget_per_corner} {
  read_budgets
}

# The feedthrough stays out of the repair. As on the global routes, the
# router's timer reads its window 33 ps narrower at SS than sign-off, where the
# ingress crossings pass. Left in, the ingress's crossings stop every round
# short of the register paths, which the timing view's minimum period reads.
set_false_path -from [get_ports pbf_in*] -to [get_ports pbf_out*]

proc route_again {names} {
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
}

proc worst_setup {} {
  get_property [find_timing_paths -path_delay max -corner slow -group_path_count 1] slack
}

# surplus hold cells
# Hold repair before routing pads the bus inputs on estimated wires. Once
# routed, some of those paths read 17 to 36 ps of hold at FF and miss setup
# at SS by up to 19 ps (run block_32). Where a level sets rebalance_hold, a
# hold cell with one load on a path within 10 ps of the setup margin is taken
# out, longest delay first, while every corner keeps the hold margin and a
# 1 ps guard without it.
proc remove_surplus_hold_cells {setup_margin hold_margin} {
  set surplus {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -slack_max [expr {$setup_margin + 10}]] {
    set end [get_property $path endpoint]
    set room [dict create]
    set early [dict create]
    foreach corner $::corners {
      set hold_path [find_timing_paths -path_delay min -corner $corner -to $end]
      dict set room $corner [expr {[get_property $hold_path slack] - $hold_margin - 1}]
      foreach point [get_property $hold_path points] {
        dict set early $corner [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
    }
    set cells {}
    set previous ""
    set previous_arrival 0
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^(hold\d+)/Y$} $pin -> cell] && $previous eq "$cell/A"} {
        lappend cells [list $cell [expr {$arrival - $previous_arrival}]]
      }
      set previous $pin
      set previous_arrival $arrival
    }
    foreach entry [lsort -real -decreasing -index 1 $cells] {
      set cell [lindex $entry 0]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"]
      if {[llength $loads] != 1 || $cell in $surplus} continue
      set steps [dict create]
      foreach corner $::corners {
        if {![dict exists $early $corner $cell/A] || ![dict exists $early $corner $cell/Y]} break
        dict set steps $corner [expr {[dict get $early $corner $cell/Y] - [dict get $early $corner $cell/A]}]
      }
      if {[dict size $steps] != [llength $::corners]} continue
      if {[dict size [dict filter $steps script {corner step} { expr {[dict get $room $corner] < $step} }]]} continue
      dict for {corner step} $steps {
        dict set room $corner [expr {[dict get $room $corner] - $step}]
      }
      lappend surplus $cell
    }
  }
  puts "surplus hold cells: [llength $surplus]"
  if {![llength $surplus]} {
    return
  }

  set touched {}
  foreach cell $surplus {
    foreach pin [get_pins $cell/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend touched [get_full_name $net]
      }
    }
  }
  remove_buffers {*}$surplus
  route_again $touched
}

if {$rebalance_hold} {
  remove_surplus_hold_cells $setup_margin $hold_margin
}

# repair on the extracted routes
# The last input paths miss sign-off by a few ps on weak port buffers. Where
# setup still misses, the surplus hold cells that the repair leaves are taken
# out again.
repair_routed $setup_margin $hold_margin
for {set pass 0} {$rebalance_hold && $pass < 2 && [worst_setup] < 0} {incr pass} {
  remove_surplus_hold_cells $setup_margin $hold_margin
  repair_routed $setup_margin $hold_margin
}

# short hold on inputs with setup room
# Where the repair could not pad a bus input within the setup margin (a
# buffer costs about 20 ps at SS), its SLVT cells take their LVT twins of the
# same footprint, one at a time, while setup keeps the margin.
if {$rebalance_hold} {
  set swapped 0
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -slack_max $hold_margin] {
      set end [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [get_property $cell is_sequential]} continue
        replace_cell $cell $twin
        set setup [get_property [find_timing_paths -path_delay max -corner slow -to $end] slack]
        if {$setup < $setup_margin} {
          replace_cell $cell $master
          break
        }
        incr swapped
        set hold [get_property [find_timing_paths -path_delay min -corner $corner -to $end] slack]
        if {$hold >= $hold_margin} break
      }
    }
  }
  puts "short hold paths: $swapped cells to LVT"

  # An input still under the margin with 25 ps of setup gets an SLVT BUFx2
  # at its register.
  set padded {}
  set touched {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -slack_max $hold_margin] {
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      if {$name in $padded || [get_property $end direction] ne "input"} continue
      if {[get_property [find_timing_paths -path_delay max -corner slow -to $end] slack] < 25} continue
      set cell [get_cells -of_objects $end]
      lassign [[$block findInst [get_full_name $cell]] getLocation] x y
      set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $end] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_pad -net_name hold_pad]
      foreach pin [get_pins [get_full_name $pad]/*] {
        lappend touched [get_full_name [get_nets -of_objects $pin]]
      }
      lappend padded $name
    }
  }
  puts "hold pads: [llength $padded]"
  if {[llength $padded]} {
    detailed_placement
    route_again $touched
  }
}

# late input registers
# Sign-off read the last bus inputs 1 to 2 ps below the router's timer (run
# block_37). On the extracted routes, the register of a path under the setup
# margin takes its SLVT twin, whose setup time at SS is about 4 ps shorter,
# where hold keeps the margin.
if {$rebalance_hold} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/eco_last.spef
  foreach corner $corners {
    read_spef -corner $corner $report_dir/eco_last.spef
  }
  set faster 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -slack_max $setup_margin] {
    set end [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || ![get_property $cell is_sequential]} continue
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    set setup [get_property $path slack]
    replace_cell $cell $twin
    set hold [tcl::mathfunc::min {*}[lmap corner $corners {
      get_property [find_timing_paths -path_delay min -corner $corner -to $end] slack }]]
    if {$hold < $hold_margin || [get_property [find_timing_paths -path_delay max -corner slow -to $end] slack] <= $setup} {
      replace_cell $cell $master
      continue
    }
    incr faster
  }
  puts "late input registers: $faster to SLVT"
}

check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/routed_timing.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $report_dir/routed_hold.$corner.rpt
}

save_stage
