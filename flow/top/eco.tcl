set timing_corners {ss ff}
set partition_timing 1
set clock_tree_built 1
source flow/top/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_start.spef
read_spef $::env(REPORT_DIR)/eco_start.spef
read_budgets
set touched {}

# scan enable tree
# The case analysis on scan_en hides the slews of its tree from the repair,
# while sign-off judges them in both modes (u_pb_stage1's scan enables at
# 334 ps in run top_47). The tree's limits are repaired with scan_en free,
# and setup with it held, since it carries no functional path.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports scan_en]
set_max_transition $eco_max_transition [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}

# long clock wires
# The tree builder left a 290 um wire near the root, whose far load saw a
# 379 ps slew at sign-off against the libraries' 320 ps limit, and the
# repair leaves clock nets alone. Every clock wire whose driver and load
# stand more than clock_wire_length apart is cut into equal segments no
# longer than that, and its nets are routed before the repair.
lappend touched {*}[split_clock_wires $clock_wire_length $clock_wire_length]
puts "scan enable tree and long clock wires: [llength [lsort -unique $touched]] nets touched"
detailed_placement
destroy_wires $touched
global_route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# last repair on the extracted routes
# The repair before detailed routing sees its own wires only, and the routes
# it adds move the crossings between clk and axi_clk and the block 3 to
# bridge paths by 10 to 20 ps. A round on extracted wires, routed and
# extracted again, settles them with 5 ps in hand.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco.spef
read_spef $::env(REPORT_DIR)/eco.spef
read_budgets

# margins for sign-off's extraction
# Sign-off's extraction gives some nets up to 1.46 times the router's
# capacitance (record top-correlation). Three data pins that read 273 ps here
# came to 332 ps there, and at FF sign-off's clock reaches the bridge's clk
# registers 15 ps later. The repair keeps slews under 260 ps. On the
# crossings from axi_clk into clk where setup has room, it takes the clk
# registers 15 ps later, as sign-off does: 15 ps more hold and 15 ps less
# setup uncertainty. Sign-off read 31.3 ps of setup into the bridge's reset_n
# where the flow read 12.7 ps (run top_53). On every crossing the hold cells
# cost the request paths 29 ps of setup (run top_46).
set_max_transition $eco_max_transition [current_design]
set crossing_clocks {}
foreach path [find_timing_paths -path_delay min -corner ff -from [get_clocks axi_clk] -to [get_clocks clk] \
    -group_path_count 1000 -slack_max $crossing_hold_margin] {
  set end [get_property $path endpoint]
  if {[get_property $end slack_max] < $crossing_setup_room} continue
  lappend crossing_clocks {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == true"]
}
puts "crossings into clk with more hold margin: [llength $crossing_clocks]"
if {[llength $crossing_clocks]} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_margin}] $crossing_clocks
  set_clock_uncertainty -setup [expr {$setup_uncertainty - $crossing_hold_margin}] $crossing_clocks
}

# surplus hold cells
# Hold repair at the tree stage pads port inputs on placement estimates. Once
# routed, the mci_data inputs into the ingress read 41 ps of hold at FF and
# 4.3 ps of setup at SS behind two hold cells (run top_77), and sign-off's
# extraction took the last 4.4 ps of that setup. On every path within 15 ps
# of the setup margin, a hold cell with one load is taken out, longest delay
# first, while each corner keeps the hold margin and 1 ps more without it.
proc remove_surplus_hold_cells {setup_margin hold_margin} {
  set surplus {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
      -slack_max [expr {$setup_margin + 10}]] {
    set end [get_property $path endpoint]
    set room [dict create]
    set early [dict create]
    foreach corner $::timing_corners {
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
      foreach corner $::timing_corners {
        if {![dict exists $early $corner $cell/A] || ![dict exists $early $corner $cell/Y]} break
        dict set steps $corner [expr {[dict get $early $corner $cell/Y] - [dict get $early $corner $cell/A]}]
      }
      if {[dict size $steps] != [llength $::timing_corners]} continue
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
  detailed_placement
  destroy_wires $touched
  global_route
  detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/eco.spef
  read_spef $::env(REPORT_DIR)/eco.spef
}
remove_surplus_hold_cells 5 $hold_margin

repair_routed 5 5

save_stage
