# passing bus feedthrough pins
# Every partition takes the same heights, so that pbf_out of one lines up with
# pbf_in of the next. Heights count from the die's south edge, and the top
# places every partition on one south line. Even bits are on M4 and odd bits on
# M6, each layer at 0.192 um (four M4 tracks and three M6 tracks). The bus spans
# 70.0 to 125.3 um, where the block keeps its west and east edges free of
# macros.
set passing_bus_width 576
set passing_bus_pitch 0.192
set passing_bus_base {M4 70.044 M6 70.160}

proc place_passing_bus {port edge_x} {
  for {set bit 0} {$bit < $::passing_bus_width} {incr bit} {
    set layer [lindex $::passing_bus_base [expr {2 * ($bit % 2)}]]
    set base [lindex $::passing_bus_base [expr {2 * ($bit % 2) + 1}]]
    set y [expr {$base + ($bit / 2) * $::passing_bus_pitch}]
    place_pin -pin_name "$port\[$bit\]" -layer $layer -location [list $edge_x $y] -force_to_die_boundary
  }
}
