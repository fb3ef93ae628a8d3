source flow/open.tcl

set view_dir $::env(VIEW_DIR)
write_def $view_dir/placed.def
write_verilog $view_dir/placed.v
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
