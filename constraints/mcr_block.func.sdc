create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 19 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional operation, so the scan multiplexers and
# the clock gates' test enables carry no functional path
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the kit has only a typical view of these macros, so their delays get a
# wider derate at every corner
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
# A timing view is written without the port drivers (timing_view set), since
# the timing model would count the clock driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# late and early references
# A session of one corner counts both bounds from the register nearest its
# own mean arrival. With SS and FF loaded together the flow names the SS
# register for the late bounds and the FF register for the early ones.
set core_late $core
set core_early $core
if {[info exists ::budget_reference] && [dict size $::budget_reference]} {
    set core_late [dict get $::budget_reference clk max]
    set core_early [dict get $::budget_reference clk min]
}

# distribution bus and reset from the spine
set spine_in [get_ports {db_* rst_n}]
set_input_delay {*}$core_late -max 448 $spine_in
set_input_delay {*}$core_early -min 0 $spine_in

# credit return to the spine
set_output_delay {*}$core_late -max 416 [get_ports cr_return]
set_output_delay {*}$core_early -min 0 [get_ports cr_return]

# configuration bus
set config_in [get_ports -filter "direction == input" cfg_*]
set config_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$core_late -max 448 $config_in
set_input_delay {*}$core_early -min 0 $config_in
set_output_delay {*}$core_late -max 416 $config_out
set_output_delay {*}$core_early -min 0 $config_out

# egress
set_input_delay {*}$core_late -max 416 [get_ports egr_link_ready*]
set_input_delay {*}$core_early -min 0 [get_ports egr_link_ready*]
set egress_out [get_ports -filter "direction == output" egr_*]
set_output_delay {*}$core_late -max 384 $egress_out
set_output_delay {*}$core_early -min 0 $egress_out

# passing bus feedthrough, 125 ps left inside the block
set_input_delay {*}$core_late -max 248 [get_ports pbf_in*]
set_input_delay {*}$core_early -min 0 [get_ports pbf_in*]
set_output_delay {*}$core_late -max 248 [get_ports pbf_out*]
set_output_delay {*}$core_early -min 0 [get_ports pbf_out*]

# scan
set_input_delay {*}$core_late -max 320 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_early -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_late -max 320 [get_ports scan_out*]
set_output_delay {*}$core_early -min 0 [get_ports scan_out*]
