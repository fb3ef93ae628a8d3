set core_width [microns [[$block getCoreArea] dx]]
set core_height [microns [[$block getCoreArea] dy]]

# staging buffer
# Four mirrored pairs stacked from the south edge, 14 um in from the west edge
# where the receive registers take the beats from the mci pins.
set staging [macros_of $staging_master]
lassign [macro_size $staging_master] staging_width staging_height
set staging_x [clear_of_edges 14.0 [expr {2 * $staging_width + $pin_channel}] $core_width]
# Stacked macros keep 96 nm apart, because abutting ones left M4 spacing
# markers between their pin shapes after detailed routing.
set staging_pitch [expr {ceil(($staging_height + 0.096) / 0.048 - 1e-6) * 0.048}]
for {set index 0} {$index < [llength $staging]} {incr index 2} {
  set y [expr {$index / 2 * $staging_pitch}]
  put_pair [lindex $staging $index] [lindex $staging [expr {$index + 1}]] $staging_x $y
}

# group table
# Two mirrored pairs stacked from the north edge, 14 um in from the east edge.
# That strip is kept for the issue logic and the output register under the
# distribution bus pins, which take every M4 and M6 track there.
set table [macros_of $table_master]
lassign [macro_size $table_master] table_width table_height
set table_span [expr {2 * $table_width + $pin_channel}]
set table_x [clear_of_edges [expr {$core_width - $table_span - 14.0}] $table_span $core_width]
for {set index 0} {$index < [llength $table]} {incr index 2} {
  set y [expr {$core_height - ($index / 2 + 1) * ceil(($table_height + 0.096) / 0.048 - 1e-6) * 0.048}]
  put_pair [lindex $table $index] [lindex $table [expr {$index + 1}]] $table_x $y
}
