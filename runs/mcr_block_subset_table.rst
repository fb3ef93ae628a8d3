Subset table in the block's north-east corner
=============================================

The block's subset table is read on beat 0 of every cell with the subset index
from the distribution bus, whose pins stand on the north edge toward the east.
Up to run block_5 the floorplan script took the north macro row to end with a
full pin channel after its ninth macro, found no room for the table beside it,
and placed the table under the row's east end, about 40 um below the pins.

.. image:: mcr_block_subset_table.png

The ninth macro of each row is mirrored, so its pins face east. The table's
pins face west, so the two can share one channel, and the table then fits flush
with the north and east edges. The channel between them is 12.3 um wide in a
core of 138.8 um. Run block_6 places it there.

=================  =========  ============  ================================
Run                WNS (ps)   Utilization   Global route above capacity
=================  =========  ============  ================================
block_5            +13.0      0.640         4.4% of the die
block_6            +11.8      0.642         3.9% of the die
=================  =========  ============  ================================

The worst paths of block_6 are the queue drop counters
(``u_queues.dropped``, +11.8 ps), the subset correction flag
(``u_subset.subset_corrected``, +16.4 ps) and the egress syndrome check
(``u_egress.muxed_code``, +21.6 ps). The difference in slack is within what
placement moves from one netlist to the next. The tightest global-route cell
(82 to 84 um, 139 to 141 um, at 122% of what detailed routing can fill) lies
over the fourth pair of the north row, under the west end of the bus pins,
where the bus wires cross the macros on M5 and M6. Detailed routing was not
run.
