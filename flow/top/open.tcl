set level mcr_top
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/mcr_top.tcl

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}

# timing views
# Stages up to global route time at SS alone and without the partitions'
# views. From the clock tree on, the stage sets timing_corners to {ss ff},
# so that hold is repaired where it is tightest, and partition_timing to 1.
# Placed with the views, the repair buffered every net into the partitions
# on placement estimates and crowded the spine until global routing failed.
if {![info exists timing_corners]} {
  set timing_corners {ss}
}
if {![info exists partition_timing]} {
  set partition_timing 0
}
set corner_tag [dict create ss SS ff FF]
set corner_role [dict create ss slow ff fast]
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set tag [dict get $corner_tag $corner]
  set corner_args [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # partition views, once the partition flow has written them
  if {$partition_timing && [info exists ::env(PARTITION_VIEWS)]} {
    foreach view $::env(PARTITION_VIEWS) {
      set lib $view.[dict get $corner_role $corner].lib
      if {[file exists $lib]} {
        read_liberty {*}$corner_args $lib
      }
    }
  }
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
# The hold buffers on the egress outputs filled the south port strip. At FF
# a block's output launches some 35 ps before the mean of the top's wire-bound
# tree, which took five BUFx2 a bit. The HB delay cells give that in one or two.
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}

# mean clock arrival at the bridge's registers of one clock
proc bridge_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical u_axi_bridge.*] -filter "is_register_clock == true"] {
    if {[get_name [get_property $pin clocks]] eq $clock} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

proc pin_slew {pin} {
  if {[catch {get_property $pin slew_max_rise} slew] || $slew eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  return $slew
}

# latency inside a partition from its view: the mean of the rising
# min_clock_tree_path and max_clock_tree_path tables at the pin's slew
proc view_latency {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$lib: no $kind table"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
      error "$lib: no index for $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set start [lindex $values [expr {$i - 1}]]
        set value [expr {$start + ($slew - $low) / double($high - $low) * ([lindex $values $i] - $start)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2.0}
}

proc destroy_wires {names} {
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# timing views at SS, by master
set slow_views [dict create]
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach view $::env(PARTITION_VIEWS) {
    dict set slow_views [file tail $view] $view.slow.lib
  }
}

# clk balanced through the hierarchy
# Each leaf of the top's tree counts with the mean arrival at its registers,
# and each partition with its pin's arrival plus the latency inside from its
# view. Every leaf or partition pin that ends earlier than the latest by more
# than half a step gets delay stages at its input. The stages are kept from
# repair, which would size them down, and the nets that they touch are
# returned.
proc leaf_registers {clock} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name !~ mcr_*"] -filter "is_register_clock == true"] {
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend leaves [get_full_name $driver] $pin
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc clock_ends {clock} {
  set ends [dict create]
  dict for {leaf pins} [leaf_registers $clock] {
    set cell [get_cells $leaf]
    set input [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    dict set ends $leaf [list [get_pins $leaf/$input] [mean_arrival $pins]]
  }
  foreach inst [get_cells -filter "ref_name =~ mcr_*"] {
    set name [get_full_name $inst]
    set pin [get_pins $name/clk]
    set latency [view_latency [dict get $::slow_views [get_property $inst ref_name]] [pin_slew $pin]]
    dict set ends $name [list $pin [expr {[get_property $pin arrival_max_rise] + $latency}]]
  }
  return $ends
}

proc balance_clock {clock} {
  set ends [clock_ends $clock]
  set latest [tcl::mathfunc::max {*}[lmap {name end} $ends { lindex $end 1 }]]
  set touched {}
  set inserted 0
  dict for {name end} $ends {
    lassign $end pin arrival
    set stages [expr {int(round(($latest - $arrival) / $::clock_delay_step))}]
    for {set i 0} {$i < $stages} {incr i} {
      set stage [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list $pin] \
        -buffer_name ${clock}_balance -net_name ${clock}_balance]
      set_dont_touch $stage
      foreach net [get_nets -of_objects [get_pins [get_full_name $stage]/*]] {
        lappend touched [get_full_name $net]
      }
      incr inserted
    }
  }
  estimate_parasitics -placement
  set arrivals [lmap {name end} [clock_ends $clock] { lindex $end 1 }]
  puts [format "%s: %d leaves and partitions, %d delay stages, from %.1f to %.1f ps" $clock [dict size $ends] \
    $inserted [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $touched
}

# port budgets as sign-off times them
# Sign-off times one corner a session and counts the port budgets from the
# register nearest that corner's mean clock arrival. With SS and FF loaded
# together the constraints take one register between the two, 25 ps early at
# SS in run top_36, so the late bounds are set from the SS register and the
# early ones from the FF register. Call it once the parasitics are read.
proc read_budgets {} {
  set ::budget_reference [dict create]
  if {[llength $::timing_corners] > 1} {
    foreach clock {clk axi_clk} {
      set found [::clock_arrival::sinks $clock]
      foreach {bound corner} {max ss min ff} {
        set pins [dict get $found $corner]
        set mean [::clock_arrival::mean $pins]
        set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time }]
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
        dict set ::budget_reference $clock $bound [list -clock $clock -reference_pin [lindex $nearest 2]]
        puts [format "%s %s budgets from %s, %.1f ps at %s" $clock $bound [lindex $nearest 1] [lindex $nearest 3] $corner]
      }
    }
  }
  read_sdc $::env(SDC)
}

proc pin_location {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

# long clock wires
# Every clock wire whose driver and load stand more than threshold apart is
# cut into segments of at most the given length, by buffers spaced evenly
# along the straight line between them. The stages are kept from repair, and
# the nets that they touch are returned.
proc split_clock_wires {threshold length} {
  set touched {}
  set stages {}
  # the stages already kept from repair would refuse a buffer at their input
  set kept [get_cells -quiet {clk_balance* clk_wire* axi_clk_delay*}]
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
  foreach net [get_nets clknet_*] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [pin_location $driver] x0 y0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_location $load] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $threshold} continue
      set segments [expr {int(ceil($distance / $length))}]
      set end $load
      for {set i [expr {$segments - 1}]} {$i > 0} {incr i -1} {
        set share [expr {double($i) / $segments}]
        set stage [insert_buffer -buffer_cell $::clock_wire_buffer -load_pins [list $end] \
          -location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]] \
          -buffer_name clk_wire -net_name clk_wire]
        lappend stages $stage
        foreach wire [get_nets -of_objects [get_pins [get_full_name $stage]/*]] {
          lappend touched [get_full_name $wire]
        }
        set end [get_pins [get_full_name $stage]/A]
      }
    }
  }
  foreach stage [concat $kept $stages] {
    set_dont_touch $stage
  }
  return $touched
}

# port registers of clk and their clock spread at each corner
# Port registers are those next to a port, as the port skew limit counts
# them: 1,155 in run top_41, as in sign-off.
proc port_skew_report {file} {
  set registers [dict create]
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
      [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    if {[string match mcr_* [get_property $cell ref_name]]} continue
    dict set registers [get_full_name $cell] 1
  }
  set out [open $file w]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set times {}
    set worst ""
    set worst_time 0
    dict for {pin time} $pins {
      if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread 0.0
    dict for {pin time} $pins {
      if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
      if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set worst [get_full_name $pin]
        set worst_time $time
      }
    }
    puts $out [format "%s registers %d mean %.1f skew %.1f at %s (%.1f)" $corner [llength $times] $mean $spread $worst $worst_time]
  }
  close $out
}

# planned repeaters on long nets
# A net whose pins lie more than span apart along the strip gets a chain of
# repeaters towards its farthest load on each side of its driver, spaced
# evenly at no more than spacing, on the straight line between them. Every
# load joins the stage nearest to it, so the spine's loads tap the chain
# where they stand. Left to the repair, the distribution bus into block 3 ran
# as one buffer a block, about 110 um apart, at 100 ps a stage (run top_71).
# The repeaters are kept from repair, which would size them down.
proc repeat_long_nets {span spacing cell} {
  set nets 0
  set added 0
  set names {}
  set stages {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 9} continue
    set driver ""
    set loads {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] found x0 y0
    if {!$found} continue
    set places {}
    set extent 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend places [list $load $x $y]
      set extent [expr {max($extent, abs($x - $x0))}]
    }
    if {$extent <= [dbu $span]} continue
    lappend names [$net getName]
    incr nets
    foreach side {1 -1} {
      set far ""
      set far_d 0
      foreach place $places {
        lassign $place load x y
        set d [expr {($x - $x0) * $side}]
        if {$d > $far_d} {
          set far_d $d
          set far $place
        }
      }
      if {$far eq "" || $far_d <= [dbu $spacing]} continue
      set segments [expr {int(ceil($far_d / double([dbu $spacing])))}]
      set pitch [expr {$far_d / double($segments)}]
      set yf [lindex $far 2]
      # stage k drives the loads nearest to it, stage 0 being the driver
      set assigned [dict create]
      foreach place $places {
        lassign $place load x y
        set d [expr {($x - $x0) * $side}]
        if {$d <= 0} continue
        set k [expr {min($segments - 1, int(round($d / $pitch)))}]
        if {$k > 0} {
          dict lappend assigned $k - "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      set next {}
      for {set k [expr {$segments - 1}]} {$k > 0} {incr k -1} {
        set pins $next
        if {[dict exists $assigned $k]} {
          foreach {unused name} [dict get $assigned $k] {
            lappend pins [get_pins $name]
          }
        }
        if {![llength $pins]} continue
        set x [microns [expr {$x0 + $side * $k * $pitch}]]
        set y [microns [expr {$y0 + ($yf - $y0) * $k / double($segments)}]]
        set stage [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
          -buffer_name repeater -net_name repeater]
        lappend stages $stage
        set next [list [get_pins [get_full_name $stage]/A]]
        incr added
      }
    }
  }
  foreach stage $stages {
    set_dont_touch $stage
  }
  puts "planned repeaters: $added on $nets nets over [format %.0f $span] um"
  return $names
}
