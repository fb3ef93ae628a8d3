set ::clock_tree_built 1
set ::timing_view 1
source flow/corners.tcl

set corner [lindex $corners 0]
read_spef -corner $corner [file dirname $::env(INPUT_DB)]/final.spef
write_timing_model -corner $corner -library_name ${level}_$corner $::env(VIEW)
