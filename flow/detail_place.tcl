source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# passing bus feedthrough
# Each bit's buffer is moved beside its pbf_in pin, so that it drives the
# crossing itself and the neighbour's port driver sees a short wire.
set core_west [[$block getCoreArea] xMin]
foreach bterm [$block getBTerms] {
  if {![string match {pbf_in*} [$bterm getName]]} {
    continue
  }
  set pin_y [[$bterm getBBox] yMin]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation $core_west [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
  }
}

# port buffers, then the scan enable tree and the long nets
# The feedthrough already has one buffer per bit from synthesis. Port buffers
# at both ends would add two stages to a crossing that has 61 to 125 ps, so its
# nets are held out of buffer_ports and left to repair.
estimate_parasitics -placement
set feedthrough [get_nets {pbf_in[*] pbf_out[*]}]
set_dont_touch $feedthrough
buffer_ports
unset_dont_touch $feedthrough
repair_design

repair_timing -setup

detailed_placement
check_placement

save_stage
