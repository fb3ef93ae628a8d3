Block IR drop at the channel ends and over the register files
=============================================================

The whole sign-off run on block_11 read 1.96% (13.7 mV) on VDD and 1.65% on
VSS against the partition's 0.5%, at the clock leaf buffers in the channel
between the lower register files (run record Block IR drop and the M5 strap
pitch). The causes were
read from that run's ``ir/VDD.current.csv`` and the layer resistances in its
``ir/VDD.tcl``.

Diagnosis
---------

The worst nodes, ``clkbuf_leaf_262_clk`` and ``clkbuf_leaf_318_clk`` at
(62.91, 49.95) um, share the VDD rail at y = 49.95 um in the channel from
61.24 to 69.88 um. The macro halo cuts that channel's rows to 62.37 to
68.80 um. With the 5.4 um M5 pitch, each of the four pin channels gets one M2
to M5 stack a rail, here at x = 67.452 um, 4.5 um from the two buffers at the
rail's far end. The other straps fall in a halo, where there are no rails, or
over the macros. The path splits roughly as follows:

================================================  =========================================  ========
Segment                                           Resistance                                 Drop
================================================  =========================================  ========
M1 and M2 rail, 18 nm, 4.5 um                     about 28 ohm/um together                   10 mV
stack, VIA23 3 cuts, VIA34 and VIA45 2 cuts each  about 20 ohm (17.2, 17.2, 11.8 ohm a cut)  2.5 mV
M5 strap 0.12 um and V5 2 cuts                    0.463 ohm/sq, 11.8 ohm a cut               the rest
================================================  =========================================  ========

The register files hide a second cause. Each ``fakeregfile_128x64`` draws
11.6 mW in the workload (16.6 mA), not the 3 mW of the estimate. A file
crossed by one core strap read 10.6 mV (``u_buffer_bank0_word6``, six V5
vias at 2.5 to 2.8 mA each). Files crossed by two read 6.3 to 6.8 mV.

Tries
-----

Each try adds to ``flow/power.tcl``, switched on by settings in
``flow/mcr_block.tcl``. Some tries give each macro M5 pairs of its own at a
fixed pitch. Some add an M5 pair, 0.312 um wide, at each row end that a macro
cuts, unless a core pair lies within a set reach. A second pdngen pass then
joins the new pairs to the rails and the M6 straps. Drops and slack are
sign-off's (``--only`` runs with ir and slack), and router markers are the
flow's.

=========  =========================================  ================  ===================  =======  ======
Run        Change                                     VDD / VSS drop    Setup SS WNS / TNS   Hold     Router
                                                                                                      DRC
=========  =========================================  ================  ===================  =======  ======
block_11   landed grid                                1.96% / 1.65%     +5.1 / 0 ps          4.6 ps   0
block_13   channel pairs 0.24 um wide                 not run           -2.8 / -21.4 ps at   not run  270 to
                                                                        global route                  390
block_14   macro pairs 0.216 um at 1.92 um, channel   0.43% / 0.42%     -55.2 / -362.6 ps    9.0 ps   0
           pairs within 1.5 um (two extra in north)
block_15   block_14 without the extra north pairs     0.48% / 0.51%     -16.6 / -184.5 ps    8.8 ps   0
block_16   macro pairs 0.12 um at 1.8 um, first       0.515% / 0.524%   -7.5 / -76.2 ps      6.8 ps   0
           pair clear of a neighbour's halo
block_17   block_16 with a 1.0 um reach               not run           -3.4 / -14.1 ps at   not run  19
                                                                        global route                  shorts
block_18   block_16 with the M6 straps 1.536 um       2.01% / 1.97%     -5.8 / -9.5 ps       9.1 ps   0
           higher, no channel pairs in the north
block_19   block_18 with 0.12 um north channel pairs  not run           not reached          not run  246
block_20   block_16 with an extra M6 pair at the      not run           -18.0 / -365.0 ps    not run  2
           north edge, 0.12 um north channel pairs                      in the flow
block_21   block_20 with 0.312 um north pairs only    not run           not reached          not run  240
           where no core pair is within 3.5 um
block_22   block_18 with all channel pairs, open      not run           -45.3 / -321.1 ps    not run  0
           core pairs, no pairs over subset table                       in the flow
block_23   block_22 without north channel pairs       not run           -13.9 / -168.5 ps    not run  0
                                                                        in the flow
block_24   block_22 with three north channel pairs    not run           -1.3 ps on db_data   not run  0
                                                                        in the flow
block_25   block_16 with the M6 straps 1.536 um       not run           not reached          not run  196
           higher
block_26   block_25 with open core pairs at 2.7 um    not run           not reached          not run  186
block_27   block_26 with 0.216 um north channel       0.49% / 0.61%     +3.0 / 0 ps          2.4 ps   4
           pairs
block_28   block_27, each north pair clear of the     0.64% / 0.49%     -2.6 / -5.8 ps       5.1 ps   0
           wider pair below it
block_29   block_28 with 0.216 um channel pairs       not run           -28.3 / -628.5 ps    not run  0
           everywhere                                                   in the flow
block_30   block_28 with 0.216 um core straps         not run           -44.0 / -448.6 ps    not run  0
                                                                        in the flow
block_31   block_28 with the budgets counted from     not run           -58.4 / -195.0 ps    not run  0
           each corner's own reference register                         in the flow
block_32   block_31 with a pair at every row end in   0.487% / 0.487%   -18.8 / -170.4 ps    3.8 ps   0
           the south half
block_33   block_28 rebuilt, one shared reference     not run           +0.5 / 0 ps in the   not run  0
                                                                        flow
block_34   block_32's routes, surplus hold cells      not run           -13.3 / -49.9 ps     not run  0
           taken out before and after the repair                        in the flow
block_35   block_34, paths within 15 ps of the        not run           -7.1 / -54.3 ps      not run  0
           margin, two passes after the repair                          in the flow
block_36   block_35 rebuilt with a last pass at an    not run           -7.7 / -51.1 ps      not run  0
           8 ps hold floor                                              in the flow
block_37   block_36's routes, 8 ps hold margin in     0.49% / 0.487%    -0.3 / -0.5 ps       0.9 ps   0
           the ECO stage
block_38   block_37 with LVT twins and pads on the    not run           +0.2 / 0 ps in the   not run  0
           inputs short of hold                                         flow
block_39   block_38 with SLVT registers on the late   0.490% / 0.487%   +1.3 / 0 ps          7.4 ps   0
           inputs
=========  =========================================  ================  ===================  =======  ======

Block_13 used a width that the kit's M5 width table does not allow, and its
detailed routing did not close. Block_17 ended with 19
shorts after the ECO stage, and extraction stopped on them. Block_19, 21, 25
and 26 also stopped at extraction, with their router markers over
``u_buffer_bank0_word6`` and the north pins. The four markers of block_27 are
a short between its own supply straps, where a 0.216 um north pair met a
0.312 um pair below it at the east end of the channel beside the subset
table. Block_28 starts each north pair 0.2 um above its rows. Rows marked
"in the flow" give the flow's routed slack, which read block_16 1.6 ps worse
and block_28 3.1 ps better than sign-off. Block_28's figures come from its
whole sign-off run.

Setup in block_13 to 17
-----------------------

Every failing path of these tries runs from the ``db_data`` and ``cfg``
inputs to the write registers in the north channels, under the north macro
row that the distribution bus crosses. Global routing there already reaches
120% at (83, 150) um. Each M5 pair added near the north channel ends made the
detailed routes detour. In block_14 one of these nets (``net3167``) is 128 um
long, against 56 um in block_11. Global-route timing, -2.8 to -6.5 ps in every
try, did not show this. Only the extracted routes did.

North edge and core rows
------------------------

Block_16 rebuilt from its patch gave the same figures as before. All of its
drops above 3.5 mV lay in one place, the top rows of the channel between
``u_buffer_bank0_word4`` and ``word5``, at the clock root buffer
``clkbuf_0_clk`` and two leaf buffers at (68.26, 166.9 to 167.7) um, 2.5 um
above the last M6 strap::

    fail drop/VDD: 0.51529 % (at most 0.5), 3.61 mV at clkbuf_0_clk (68.256, 167.67)
    fail drop/VSS: 0.52386 % (at most 0.5), 3.67 mV at clkbuf_leaf_220_clk (68.256, 166.86)

Its register files read 3.38 mV under the north row and 3.13 mV under the
south row, which the M6 straps cross six and seven times.

Moving the M6 straps 1.536 um up (eight feedthrough pin steps, so that the
passing bus keeps its relation to the straps) puts the last pair 1.7 um
below the core's north edge and cleared that place. It costs the south
register files their seventh M6 crossing, and they then read 3.33 mV. An
extra M6 pair at the north edge instead (block_20 and 21) took M6 tracks from
the distribution bus where it turns west from its pins, and neither routed
well. Block_18 shows that the north channels cannot do without their end
pairs (12 to 14 mV at the row ends). The open core pairs at 2.7 um hold the
core rows below 2.7 mV with the straps moved.

Distribution bus inputs
-----------------------

The failing paths of every try run from ``db_data`` to
``u_write.bus_data``, and their slack follows no trend in the grid. Block_27
met setup in sign-off, and block_28, which differs from it at one channel end
only, missed by 2.6 ps. Block_30, which differs from block_28 only in the
width of the core straps, missed by 44 ps in the flow. Two kinds of path
miss. In one, a ``BUFx2`` port buffer drives 15 to 25 fF to a register in the
channel beside ``u_buffer_bank0_word2`` and ``word3``, 50 um west of its
pin. In the other,
the register lies near its pin and two or three hold buffers stand in front
of it::

    db_data[83] (in)                      0.0088    0.7202
    input3347/Y (BUFx2_ASAP7_75t_L)       0.0397    0.7600
    hold21490/Y (BUFx4_ASAP7_75t_L)       0.0418    0.8018
    hold21491/Y (BUFx4_ASAP7_75t_L)       0.0279    0.8298
    -0.0026   slack (VIOLATED)

The registers of ``u_write.bus_data`` are clocked 27 to 50 ps before the
mean arrival at SS. In the flow's hold report at the fast corner the inputs'
reference latency lies 26 ps below these registers' clock (134.1 against
160.7 ps in block_22), so hold repair puts buffers in front of them. Sign-off
then finds hold met by 2 to 9 ps with those buffers in place. Routed
``db_data`` paths from pin to first register average 53.0 um in block_28,
against 49.5 um in block_11 and 51.5 um in block_16, with 36, 12 and 28 of
them over 80 um.

Result
------

The whole sign-off run on block_28 fails the drop on VDD at 0.64% and setup
at SS by 2.6 ps, and passes the drop on VSS::

    fail drop/VDD: 0.64186 % (at most 0.5), 4.49 mV at clkbuf_leaf_320_clk (88.236, 50.49)
    fail setup/func/SS: -0.002606 ns (at least 0), db_data[83] to u_write.bus_data[83]$_DFF_P_/D;
      5 of 33405 endpoints miss, by 0.005774 ns in all

Six terminals lie above 3.5 mV, at ``clkbuf_leaf_320_clk`` and
``clkbuf_leaf_321_clk``, which stand one above the other at the west end of
the two top rows of the south channel between ``u_buffer_bank1_word6`` and
``word7``. Their rail reaches a 0.12 um core pair 0.75 um away, so the
channel end gets no pair of its own, and the rows lie 2.7 um from both M6
straps since they were moved. Block_27 failed in the same way on VSS, at a
row of hold and leaf buffers beside the core pair in the north channel
between ``u_buffer_bank0_word6`` and ``word7`` (4.27 mV).

A pass needs a stack of lower resistance under the core pairs that cross the
channels, or an end pair at every channel end, and setup margin on the
``db_data`` inputs that the grid alone does not give. Wider core straps
(block_30), 0.216 um pairs in every channel (block_29) and 0.312 um pairs at
every north channel end with the straps moved (block_22) each lost 28 to
45 ps there. The build then kept block_11, whose grid was in the
flow scripts. Block_16's scripts are kept as
``runs/mcr_block_ir_channel.patch`` and block_28's as
``runs/mcr_block_ir_block28.patch``, each for ``git apply`` on the flow. The same two causes were found at the
ingress's staging register files (10.6 mW each, 11.8 mV) and at
``clkbuf_leaf_29_clk``, 3.5 um from its channel's one strap. The ingress was
not changed.

South channel ends and the bus inputs
-------------------------------------

Block_31 to block_39 keep block_28's grid, now in the flow scripts, and add
the setting ``channel_strap_south_reach``. Set to 0 um, it gives every row
end in the south half a pair of its own, whatever core pair lies near. That
adds the two pairs that block_28 left out, at the west end of the channel
between ``u_buffer_bank1_word6`` and ``word7`` and at the east end of the one
between ``word4`` and ``word5``. The leaf buffers at the first of them fell
from 4.49 mV to 1.96 mV, and block_32's whole drop came to 0.487% on both
rails (``--only ir``)::

    pass drop/VDD: 0.48743 % (at most 0.5), 3.41 mV at u_buffer_bank0_word3.u_macro (48.7, 151.824)
    pass drop/VSS: 0.48743 % (at most 0.5), 3.41 mV at u_buffer_bank0_word8.u_macro (107.78, 151.44)

The worst points are now the north register files and the leaf buffers at
the top of the north channel between ``u_buffer_bank0_word4`` and ``word5``
(3.40 mV at ``clkbuf_leaf_268_clk`` in block_32, 3.43 mV in block_37). The
picture shows block_39 at 55 to 80 um in x and 150.5 to 170.5 um in y, with
that channel and its pairs, the two register files beside it with their own
pairs, and the M6 straps. It was drawn from block_39's final DEF by
OpenROAD's ``save_image``, with the signal nets hidden.

.. image:: mcr_block_ir_channel.png
   :width: 500

The flow's constraints now count the late port budgets from the register
nearest the SS mean and the early ones from the register nearest the FF mean
(``budget_per_corner``), as the top's last repair does. The shared register
lay within 1 ps of both means at every stage of block_31, so the change moves
the flow's reference little. It does bring the flow's timing of the bus
inputs within 2 ps of sign-off's, where the shared register of block_11 read
hold 4.8 ps better than sign-off:

=========  ===================  ===================  ==================  ===============
Run        SS reference, late   FF reference, early  Worst setup         Worst hold, FF
           (flow / sign-off)    (flow / sign-off)    (flow / sign-off)   (flow /
                                                                         sign-off)
=========  ===================  ===================  ==================  ===============
block_11   281.1 / 279.0 ps     147.3 / 144.5 ps     +1.6 / +5.1 ps      9.4 / 4.6 ps
block_32   266.9 / 268.8 ps     135.6 / 138.7 ps     -18.4 / -18.8 ps    3.2 / 3.8 ps
block_37   269.1 / 269.1 ps     136.3 / 137.2 ps     +0.6 / -0.3 ps      2.6 / 0.9 ps
=========  ===================  ===================  ==================  ===============

The 26 ps between the inputs' reference and the bus registers' clock at FF
is the reference's early arrival against the registers' late arrival, and
sign-off reads it too (138.7 against 163.2 ps in block_32). The hold cells
that it calls for are real. Those on the late paths are not: sign-off read
17 to 36 ps of hold at FF on block_32's twelve worst setup paths, such as
``db_data[178]`` (-18.8 ps of setup, 35.9 ps of hold, three hold cells).
They were placed on estimated wires before routing.

The ECO stage therefore takes surplus hold cells out (``rebalance_hold``). On
the extracted routes, a hold cell with one load on a path within 10 ps of the
setup margin goes, longest delay first, while every corner keeps the hold
margin and 1 ps without it, and its nets are routed again before and after
the repair. With the 12 ps margin, a few inputs still missed setup with 15 to
24 ps of hold at FF, where no cell fits (block_34 to block_36, and -7.9 ps
for a first version with a 3 ps guard in block_34's folder). The block's
routed repair now keeps 8 ps of hold (``routed_hold_margin``). With the
flow within 2 ps of sign-off that keeps 6 ps at sign-off, more than the
12 ps margin kept with the shared register (4.6 ps on block_11, 5.1 ps on
block_28). Block_37 then met setup in the flow and missed it at sign-off by
0.3 ps on two inputs, with 0.9 ps of hold left on ``db_data[86]``.
Block_38 moves the SLVT cells of inputs short of hold to their LVT twins
and pads those with 25 ps of setup with an SLVT ``BUFx2``. Block_39 gives
the registers of the last late inputs their SLVT twins (20 of them), whose
setup time at SS is about 4 ps shorter, where hold keeps the margin.

The whole sign-off run on block_39 passes the drop on both rails, setup and
hold in both modes at every corner, routing, DRC, LVS, clocks and every other
check. Its verdict is FAIL only on the two pending rows of the drop, which
nothing failed under any more and which are now removed::

    pass drop/VDD: 0.49 % (at most 0.5), 3.43 mV at clkbuf_leaf_268_clk (66.42, 166.59)
    pass drop/VSS: 0.48743 % (at most 0.5), 3.41 mV at u_buffer_bank0_word8.u_macro (107.78, 151.44)
    setup/func/SS: +1.3 ps at db_data[51]; hold/func/FF: +7.4 ps at db_data[203]
    fail pending/drop/VDD: nothing fails under the pending row mcr_block:ir:drop/VDD: remove the row

The floorplan check passes (138 checks). The flow's final report reads the
feedthrough at -1.0 ps of setup and -0.5 ps of hold at FF, where sign-off
reads +30.4 and +23.3 ps, and both stand in ``signoff/pending``. Rebuilt from
a clean folder with the committed scripts (block_41), the flow gave the same
final DEF, netlist, SPEF, LEF and timing views byte for byte, and a GDS whose
layout compares equal, so block_39 is the build. Against block_11 the
abstract keeps its outline, pins and obstruction layers, and its 31 M6 pins
for each supply lie 1.536 um higher. The mean clock arrival is 248.7 ps at
SS and 148.5 ps at FF (261.0 and 155.9 ps in block_11), and the timing
views' clock tree tables are 10 to 15 ps lower at both corners.

Not checked
-----------

Only block_16, 18, 27, 28, 32, 37 and 39 were judged by sign-off, and only
block_28 and block_39 by a whole run. The other tries stand on the flow's
routed timing and router markers. Repeated with the two pending rows of the
drop removed, the whole run on block_39 gives SIGNOFF PASS.

Every change to the shared flow scripts is switched on by a setting that
only the block's settings file sets. With the merged power script, the
ingress's power stage and its stages from the clock tree on gave ingress_21's
databases, DEF, netlist, parasitics, LEF and timing views byte for byte.
The margin of 8 ps was judged against sign-off's hold on this block alone,
and flat timing of the top on block_39's views has not been run. The drop
of 0.490% leaves 0.07 mV of the limit at the top of the north channel
between ``u_buffer_bank0_word4`` and ``word5``.
