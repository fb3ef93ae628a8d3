Ingress width
=============

The ingress holds twelve macros (4,682 um2): the staging buffer of eight
64x64 register files and the group table of four 256x64 SRAMs. Its core is
211.68 um high, the full height of the unit, and its width follows from the
synthesized scan netlist at 64% utilization.

.. image:: mcr_ingress_width.png

Failed floorplan
----------------

At 10,041 synthesized cells the ingress core came to 48.8 um wide, and the
floorplan stopped in run ingress_1:

::

    floorplan: cells 1860.2 um2, macros 4681.6 um2, taps 2352, core 48.82 x 211.68 um
    Error: a span of 42.08 um does not fit an extent of 48.816 um with 14 um clearances

The group table's two mirrored pairs are 42.08 um wide. Macros must be flush
with a core edge or at least 14 um from it, and neither the west edge (the
multicast ingress and passing bus pins) nor the top of the east edge (the
distribution bus pins, which take every M4 and M6 track there) can have a
macro against its M4 pins. No arrangement of the twelve macros in 48.8 um met
both rules.

The least core width is now set to 56.08 um. The group table stands flush with
the west edge at the north, and a 14 um strip between it and the east edge is
kept for the issue logic and the output register under the distribution bus
pins. The staging buffer stands 14 um in from the west edge, flush with the
south edge. The die is 60.48 by 216 um, near the specification's 58 by 216 um,
but the placed utilization is 0.578 against the 0.64 target, so the floorplan
check fails on utilization for the ingress. The specification's estimate of
30,000 cells for the ingress, from which its 64% and its width were derived, is
three times the synthesized count.

Timing
------

Run ingress_2 failed by 28.5 ps on one path, from the receive beat register
through the lane parity tree and the drop decision into the staging queue:

::

     72.1   72.1 v u_receive.beat_data[145]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     74.6  371.2 v _10895_/SN (FAx1_ASAP7_75t_SL)
     60.8  432.0 v remap2838/Y (OR4x1_ASAP7_75t_SL)
     42.1  611.3 v _15712_/Y (OA33x2_ASAP7_75t_SL)
      9.9  621.2 ^ _15713_/Y (INVx1_ASAP7_75t_SL)
          621.2 ^ u_queue.watched[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                -28.5   slack (VIOLATED)

The same path had 37.1 ps of slack in run ingress_4, on a netlist of 10,056
cells, so it moves by some 60 ps with the draw of synthesis and placement. A
register on the parity result in ``mcr_ingress_receive`` would take it off
the critical list. In ingress_4 the worst register paths are the staging read
register through the SEC-DED encoder into ``u_issue.db_data`` (+23.4 ps) and
the group-table check into ``u_group_table.result_error`` (+23.9 ps).

======================  =========  =========  ============  ===========
Run                     WNS (ps)   TNS (ps)   Utilization   Core (um)
======================  =========  =========  ============  ===========
ingress_1               failed     failed     0.61 planned  48.8
ingress_2               -28.5      -537.3     0.575         56.2
ingress_4               +18.6      0          0.578         56.2
======================  =========  =========  ============  ===========

Not checked
-----------

Clocks are ideal and nothing was routed in detail. The global route has no
overflow, but 12.9% of the die is above what detailed routing can fill,
tightest at the pin side of the staging buffer's top east macro, so the
ingress is the first place to look at detailed routing.
