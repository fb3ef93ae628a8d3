set core_width [microns [[$block getCoreArea] dx]]
set core_height [microns [[$block getCoreArea] dy]]
set edge_rule 14.0

# Stacked macros keep 96 nm apart, because abutting ones left M4 spacing
# markers between their pin shapes after detailed routing.
proc stack_pitch {height} {
  expr {ceil(($height + 0.096) / 0.048 - 1e-6) * 0.048}
}

set staging [macros_of $staging_master]
lassign [macro_size $staging_master] staging_width staging_height
set staging_pitch [stack_pitch $staging_height]
set table [macros_of $table_master]
lassign [macro_size $table_master] table_width table_height
set table_pitch [stack_pitch $table_height]

# staging buffer
# Four words stand back to back in two pairs 14 um in from the west edge,
# from the south edge up. Their west pins face the receive registers beside
# the mci pins, and their east pins share a channel with two words flush with
# the east edge.
set column_x $edge_rule
set east_x [expr {$core_width - $staging_width}]
set channel [expr {$east_x - ($column_x + 2 * $staging_width)}]
if {$channel < $pin_channel} {
  error [format "staging channel of %.2f um is narrower than %.2f um" $channel $pin_channel]
}
for {set pair 0} {$pair < 2} {incr pair} {
  set y [expr {$pair * $staging_pitch}]
  put_macro [lindex $staging [expr {2 * $pair}]] $column_x $y R0
  put_macro [lindex $staging [expr {2 * $pair + 1}]] [expr {$column_x + $staging_width}] $y MY
  put_macro [lindex $staging [expr {4 + $pair}]] $east_x $y R0
}

# group table, north-west
# Two SRAMs are stacked flush with the west and north edges, pins east.
set north_y [expr {$core_height - $table_pitch}]
set pair_y [expr {$north_y - $table_pitch}]
put_macro [lindex $table 0] 0.0 $north_y MY
put_macro [lindex $table 1] 0.0 $pair_y MY

# group table, east
# The third faces the second across the core, flush with the east edge between
# the passing-bus pins and the distribution bus pins.
put_macro [lindex $table 2] [expr {$core_width - $table_width}] $pair_y R0

# passing-bus band
# The last SRAM stands on the staging column, pins east, and one staging word
# above it, pins east, as narrow as a word so that the channel between the
# north-west and east SRAMs stays open to the band. Both are 14 um from the
# west edge, where no port is against them.
set band_y [expr {2 * $staging_pitch}]
put_macro [lindex $table 3] $column_x $band_y MY
set word_y [expr {$band_y + $table_pitch}]
if {$word_y + $staging_pitch > $pair_y} {
  error [format "staging word at %.3f um overlaps the SRAMs at %.3f um" $word_y $pair_y]
}
put_macro [lindex $staging 6] $column_x $word_y MY

# last staging word
# Beside the north-west SRAM across its pin channel, pins east toward the
# output register, and 14 um from the north edge, so that the flops at the
# north edge end the west scan chain.
put_macro [lindex $staging 7] [expr {$table_width + $pin_channel}] \
  [expr {$core_height - $edge_rule - $staging_height}] MY

# The distribution bus pins start above the east SRAM.
set east_macro_top [expr {$core_margin + $pair_y + $table_height + $macro_halo}]
