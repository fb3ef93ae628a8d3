source flow/top/open.tcl
source flow/top/regions.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers
# Case analysis is lifted here so that scan_en gets its port buffer and a
# buffer tree like any other input.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Ports whose loads have no timing view yet, such as partition pins, are
# passed over by buffer_ports, so they get their buffer here.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk axi_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer
  incr port_buffers
}
puts "input port buffers added: $port_buffers"

global_placement -density $place_density -routability_driven

save_stage
