Block IR drop and the M5 strap pitch
====================================

The whole sign-off run on block_11 failed its static IR drop at 1.96% on VDD
and 1.65% on VSS, against the 0.5% that the budgets give a partition. The
drop is the block's own, from its M6 supply pins, which the check takes as
ideal sources, down to the cell rails. The worst points lie at the clock leaf
buffers in the channel between the lower register files and in the rows just
above them::

    fail drop/VDD: 1.9629 % (at most 0.5), 13.7 mV at clkbuf_leaf_262_clk (62.91, 49.95)
    fail drop/VSS: 1.6487 % (at most 0.5), 11.5 mV at clkbuf_leaf_178_clk (42.876, 167.4)

The average drop over all cell terminals is 0.58 mV. Of 287,000 terminals,
about 1,800 lie above 3 mV, so the miss is local. The picture shows the hot
spot of block_11, from 50 to 75 um in x and 40 to 60 um in y, with the supply
straps (M5 red, upright, and M6 blue, across) over the channel and the two
register files on either side of it.

.. image:: mcr_block_ir_grid.png

Trial
-----

Run block_12 halved the M5 strap pitch from 5.4 to 2.7 um, with everything
else unchanged, in a build folder of its own, and was judged by the sign-off
command's IR check alone (``--only ir``):

==========  ===========  =================  ============  ===========
Run         M5 pitch     Drop VDD / VSS     Setup at SS   Router DRC
==========  ===========  =================  ============  ===========
block_11    5.4 um       1.96% / 1.65%      +5.1 ps       0
block_12    2.7 um       0.89% / 1.07%      -8.4 ps       0
==========  ===========  =================  ============  ===========

The denser straps halved the drop, but it stayed at twice the limit, with
the worst point still at the same channel, and the routes round the extra
straps cost the block 13.5 ps of setup. The 5.4 um pitch was kept, and both
rails stand in ``signoff/pending`` with their figures. The cause of the
concentration at the channel, between the rails, the via stacks and the M5
straps there, was not separated.

Rebuilding block_11 from its committed scripts afterwards gave the same
final DEF, netlist and LEF, byte for byte, so its whole sign-off run stands.

Not checked
-----------

Block_12 was not timed or checked beyond its flow's reports and the IR
check, and no grid was tried on the ingress, whose drop (1.68% and 1.65%) is
of the same size.
