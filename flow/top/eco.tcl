set timing_corners {ss ff}
set partition_timing 1
set clock_tree_built 1
source flow/top/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# last repair on the extracted routes
# The repair before detailed routing sees its own wires only, and the routes
# it adds move the crossings between clk and axi_clk and the block 3 to
# bridge paths by 10 to 20 ps. A round on extracted wires, routed and
# extracted again, settles them with 5 ps in hand.
repair_routed 5 5

save_stage
