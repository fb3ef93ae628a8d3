source flow/open.tcl

set view_dir $::env(VIEW_DIR)
write_def $view_dir/placed.def
write_verilog $view_dir/placed.v
