==================================
Top run: first floorplan and spine
==================================

The top was synthesized with both partitions as black boxes (5,272 cells,
2,278 of them registers) and taken through floorplan, taps, power grid, scan
swap, global placement, scan stitching, detailed placement and global route
with ``make top``. Timing is read at SS on global-route parasitics with
ideal clocks. The partitions have no timing views yet, so the paths of the
three buses into and out of them are not timed in these runs.

The first run used stand-in abstracts of both partitions at the specification's
sizes. From the second run on the block's abstract was used, and the last run
used the abstracts of both partitions.

Results
-------

=====  ==========================  ===================  ==========  ========  ========
Run    Abstracts                   Change               Overflow    WNS (ps)  Hold (ps)
=====  ==========================  ===================  ==========  ========  ========
top_1  stand-ins                   first floorplan      805         -81.7     -9.3
top_2  block, ingress stand-in     ports aligned        1,733       -196.2    -8.6
top_3  block, ingress stand-in     fences               21          -336.9    -8.8
top_4  block, ingress stand-in     groups refilled      0           17.6      6.7
top_5  block and ingress           none                 0           67.7      5.4
=====  ==========================  ===================  ==========  ========  ========

Overflow is the router's total over all layers. The outline of ``top_5`` is
688.3 by 224.1 um, with a 49.4 um spine that the ingress height sets.

Congestion in the first runs
----------------------------

In ``top_1`` most of the overflow was on M6 (693) in the channel between
blocks 0 and 1 and in the south port strip below it. In ``top_2`` it grew
on M2 (802) and M6 (878)::

    M2             1674634        252865           15.10%             2 /  0 / 802
    M6             1086226        278076           25.60%             2 /  0 / 878

The congestion report named feedthrough nets such as
``u_block0 pbf_out[219]`` to ``u_pb_stage1.data_out[219]``, and the DEF
showed that flop at x = 372.9 um, in the channel between blocks 1 and 2
instead of the one between blocks 0 and 1. Regions of the inclusive type
were not kept by the placer, which spread the stage over the blocks and
left it to legalization. The fix made every region a fence and added the
inverters behind the members' QN outputs to the same group. ``top_3`` then
had 21 gcells over.

Bridge timing in top_3
----------------------

The worst path of ``top_3`` started at a bridge flop with a 37 fF load::

    u_axi_bridge.u_core.active[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   238.7   slew 472.5
    -336.9   slack (VIOLATED)

The flop stood at x = 63 um, about 180 um from the bridge's fence, while its
inverter stood inside it. The scan swap destroys each flop and makes its
scan twin anew, so the groups filled at the floorplan had lost every flop.
The groups are now filled at the start of global placement, after the swap.
``top_4`` routed globally with no overflow and met setup and hold.

Ports and scan
--------------

Every west, south and east port stands across the port strip from the
partition pin that it meets, on the same layer (3,906 ports). Each input
and output has a buffer. The port buffering step skipped 1,273 inputs
whose only loads were partition pins without timing views, and those got
their buffer by script. The top's chains hold 2,093 flops on ``clk`` and 185
on ``axi_clk``. The ``clk`` chain walks both passing-bus channels first and
ends 5.4 um from ``scan_out[0]``.

Not checked
-----------

Clock trees, detailed routing and the router's DRC were not run. Bus
segments and the partitions' internal paths are untimed until the partitions
write timing views. The grid was not analysed for IR drop, and the M6 to M7
and M8 to M9 via spacings were not checked against the rule deck. The early
sign-off check was run on the synthesized netlist only, not on the placed
DEF.
