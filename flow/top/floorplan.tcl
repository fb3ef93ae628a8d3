source flow/top/open.tcl

proc snap_up {value} {
  expr {ceil($value / $::partition_grid - 1e-6) * $::partition_grid}
}

proc snap_down {value} {
  expr {floor($value / $::partition_grid + 1e-6) * $::partition_grid}
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# partitions by master, blocks west to east in name order
set ingress {}
set blocks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mcr_ingress { lappend ingress $inst }
    mcr_block { lappend blocks [list [$inst getName] $inst] }
  }
}
set blocks [lmap entry [lsort -dictionary -index 0 $blocks] { lindex $entry 1 }]
if {[llength $ingress] != 1 || [llength $blocks] != 4} {
  error "expected one ingress and four blocks, found [llength $ingress] and [llength $blocks]"
}
set ingress [lindex $ingress 0]
lassign [size_of $ingress] ingress_width ingress_height
lassign [size_of [lindex $blocks 0]] block_width block_height

# outline
# The ingress stands full height at the west and the blocks in a row east of
# it. Port strips line the west, south and east edges, and the spine runs
# over the blocks along the north edge.
set base [snap_up $port_strip]
set partition_x [dict create [$ingress getName] $base]
set x [snap_down [expr {$base + $ingress_width + $channel_width}]]
foreach inst $blocks {
  dict set partition_x [$inst getName] $x
  set x [snap_down [expr {$x + $block_width + $channel_width}]]
}
set block_east [expr {[dict get $partition_x [[lindex $blocks end] getName]] + $block_width}]
set die_width [snap_up [expr {$block_east + $port_strip}]]
set die_height [snap_up [expr {$base + max($ingress_height + $port_strip, $block_height + $spine_height)}]]
set spine_south [expr {$base + $block_height}]

puts [format "floorplan: die %.3f x %.3f um, ingress %.3f x %.3f, block %.3f x %.3f, spine %.3f um" \
  $die_width $die_height $ingress_width $ingress_height $block_width $block_height [expr {$die_height - $spine_south}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# partitions
foreach inst [concat $ingress $blocks] {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [dict get $partition_x $name] $base] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# channels between the blocks, west to east
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set west_edge [expr {[dict get $partition_x [[lindex $blocks $index] getName]] + $block_width}]
  set east_edge [dict get $partition_x [[lindex $blocks [expr {$index + 1}]] getName]]
  lappend channels [list $west_edge $east_edge]
}
puts "channels: $channels"

# spine regions, for the north pins
lassign [lindex $channels 0] channel_west channel_east
set station_centre [expr {($channel_west + $channel_east) / 2}]
set station_west [expr {$station_centre - $station_width / 2}]
set station_east [expr {$station_centre + $station_width / 2}]
lassign [lindex $channels $bridge_channel] bridge_channel_west bridge_channel_east
set bridge_west [expr {($bridge_channel_west + $bridge_channel_east - $bridge_width) / 2}]
set bridge_east [expr {$bridge_west + $bridge_width}]

# pins across the strips
# Each port on the west, south and east edges stands straight across the port
# strip from the partition pin that it feeds or is fed by, on the same layer.
# pb_in and pb_out line up with the feedthrough pins of the ingress and of
# block 3.
proc pin_place {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] x y
  list [[$shape getTechLayer] getName] \
    [microns [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}]] \
    [microns [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]]
}

proc align_port {port inst pin_name} {
  lassign [pin_place $inst $pin_name] layer x y
  if {$x < [dict get $::partition_x [$inst getName]] + 1.0} {
    set location [list 0 $y]
  } elseif {$y < $::base + 1.0} {
    set location [list $x 0]
  } else {
    set location [list $::die_width $y]
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

set aligned 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^pb_in(\[.*)$} $port -> bit]} {
    align_port $port $ingress pbf_in$bit
  } elseif {[regexp {^pb_out(\[.*)$} $port -> bit]} {
    align_port $port [lindex $blocks end] pbf_out$bit
  } elseif {[string match mci_* $port]} {
    align_port $port $ingress $port
  } elseif {[regexp {^eg([0-3])_(.*)$} $port -> index rest]} {
    align_port $port [lindex $blocks $index] egr_$rest
  } else {
    continue
  }
  incr aligned
}
puts "ports aligned with partition pins: $aligned"

# ports whose names match, in bit order
proc ports_named {args} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  lsort -dictionary -unique $names
}

# axi4-lite above the bridge, clocks and resets above the stations
set_io_pin_constraint -pin_names [ports_named s_axi_*] -region top:$bridge_west-$bridge_east
set_io_pin_constraint -pin_names [ports_named clk axi_clk rst_n axi_rst_n scan_en] \
  -region top:$station_west-$station_east

# scan pins above the partition each chain serves
# Bit 0 is the top's clk chain over the stations and bit 1 its axi_clk chain
# over the bridge. Bits 3 and 2 serve the ingress, and four bits follow for
# each block.
set scan_groups [list [list 0 0 $station_west $station_east] [list 1 1 $bridge_west $bridge_east] \
  [list 2 3 $base [expr {$base + $ingress_width}]]]
foreach inst $blocks index {0 1 2 3} {
  set west_edge [dict get $partition_x [$inst getName]]
  lappend scan_groups [list [expr {4 + 4 * $index}] [expr {7 + 4 * $index}] $west_edge [expr {$west_edge + $block_width}]]
}
foreach group $scan_groups {
  lassign $group first last west_edge east_edge
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region top:$west_edge-$east_edge
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

save_stage
