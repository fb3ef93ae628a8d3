# cell buffer
# The two banks stand in rows of nine, one flush with the north edge and one
# above the egress registers. The read-data registers fill the pin channels.
set buffers [macros_of $buffer_master]
lassign [macro_size $buffer_master] buffer_width buffer_height
set pair_width [expr {2 * $buffer_width + $pin_channel}]
set core_height [expr {$die_height - 2 * $core_margin}]
set north_row_y [expr {$core_height - $buffer_height}]
set bank_size [expr {[llength $buffers] / 2}]

foreach row_y [list $north_row_y $south_row_y] bank {0 1} {
  set row [lrange $buffers [expr {$bank * $bank_size}] [expr {($bank + 1) * $bank_size - 1}]]
  for {set index 0} {$index < $bank_size} {incr index 2} {
    set x [expr {$index / 2 * $pair_width}]
    put_pair [lindex $row $index] [lindex $row [expr {$index + 1}]] $x $row_y
  }
}

# subset table
# It stands in the north-east corner under the bus pins, flush with both edges.
# Its pins face west, across a shared channel, toward those of the north row's
# last macro. Where the row leaves too little room, it goes under the row's end.
set table [lindex [macros_of $table_master] 0]
lassign [macro_size $table_master] table_width table_height
set core_width [microns [[$block getCoreArea] dx]]
set row_end [expr {($bank_size - 1) / 2 * $pair_width + $buffer_width}]
set table_x [expr {$core_width - $table_width}]
set table_y [expr {$core_height - $table_height}]
if {$table_x < $row_end + $pin_channel} {
  set table_y [expr {$north_row_y - 2 * $macro_halo - $table_height}]
}
put_macro $table $table_x $table_y R0
