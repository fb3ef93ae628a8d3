source flow/open.tcl
source flow/passing_bus.tcl

# area of the scan netlist
# Each plain flop counts as its scan twin, since the swap follows the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core size
# The height is fixed by the strip, so the width follows from the area. Taps
# depend on the width, hence two rounds.
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set row_height 0.27
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {int($core_height / $row_height)}]
set core_width 0.0
for {set round 0} {$round < 2} {incr round} {
  set taps [expr {$rows * (2 + int($core_width / $tap_distance))}]
  set total [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set core_width [expr {$total / $utilization / $core_height}]
}
if {[info exists min_core_width] && $core_width < $min_core_width} {
  puts [format "floorplan: core width %.2f um raised to %.2f um for the macros" $core_width $min_core_width]
  set core_width $min_core_width
}

# The die width is a whole number of sites (0.054 um) and M5 tracks (0.048 um).
set grid 0.432
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $grid) * $grid}]
if {[info exists max_die_area]} {
  set widest [expr {floor($max_die_area / $die_height / $grid + 1e-6) * $grid}]
  if {$die_width > $widest} {
    puts [format "floorplan: die width %.3f um lowered to %.3f um for a die area of at most %.1f um2" \
      $die_width $widest $max_die_area]
    set die_width $widest
  }
}
set core_width [expr {$die_width - 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %d, core %.2f x %.2f um" \
  $cell_area $macro_area $taps $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# macro placement
# Origins snap down to 0.048 um in y from the core corner, so that the macros'
# M4 pins sit on tracks.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc put_macro {inst x y orientation} {
  set x [expr {$::core_margin + $x}]
  set y [expr {$::core_margin + [snap $y 0.048]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# A pair faces its pins across one channel. The west macro is mirrored so that
# its pins, on the left edge of the cell, point east.
proc put_pair {west east x y} {
  set width [lindex [macro_size [[$west getMaster] getName]] 0]
  put_macro $west $x $y MY
  if {$east ne ""} {
    put_macro $east [expr {$x + $width + $::pin_channel}] $y R0
  }
}

# Offset of a macro span inside the core so that each side is either flush with
# the core edge or at least 14 um from it: the preferred offset if it allows
# that, else flush with the near edge, else with the far one.
proc clear_of_edges {preferred span extent} {
  set rule 14.0
  foreach offset [list $preferred 0.0 [expr {$extent - $span}]] {
    set far [expr {$extent - $span - $offset}]
    if {$offset >= 0 && $far >= -1e-6
        && ($offset < 1e-6 || $offset >= $rule) && ($far < 1e-6 || $far >= $rule)} {
      return $offset
    }
  }
  error "a span of $span um does not fit an extent of $extent um with 14 um clearances"
}

# macros of one kind, in the order of their names
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# ports whose names match, in bit order
proc ports_named {args} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[regexp "^$pattern\$" $name]} {
        lappend names $name
      }
    }
  }
  lsort -dictionary -unique $names
}

source flow/$level.macros.tcl
source flow/$level.pins.tcl

save_stage
