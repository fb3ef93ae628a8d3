Top on the signed-off partitions
================================

The ingress at the die-area goal (ingress_21, record Ingress at the
die-area goal with the staging file grid) and the block grid of block_39
(record Block IR drop at the channel ends) each pass their own whole
sign-off run. The ingress is 7.3 um narrower, its distribution bus pins
stand up to 29 um higher, and the block's clock tree tables are 10 to 15 ps
lower. The top was rebuilt on them with the scripts of top_55, which had
met setup and hold in sign-off on the earlier partitions.

Partition pin buffers
---------------------

On ingress_21 and block_11, the top's flow ended 80.7 ps short of setup
(top_64), on ``pb_in`` into ``u_pb_stage1`` and on ``u_pb_stage2`` to
``pb_out``. Its last repair had put a buffer at 278 partition pins, where
top_55 had 21. The rule adds one at each pin on a path within 10 ps of
setup, with a slow edge and a wire over 40 um. At the start of the last
repair far more paths lie within 10 ps than in top_55, and the buffers
added a stage to each of them without shortening its wire::

    u_block0/pbf_out[282] (mcr_block)        42.2  129.6   94.7  1056.7 ^
    pin_buffer42083/Y (BUFx12f_ASAP7_75t_SL)  37.1   34.1   57.1  1113.9 ^
    u_pb_stage1.data_out[282]$_DFF_P_/D             161.1   52.7  1166.6 ^
    -80.7   slack (VIOLATED)

Buffers at partition outputs only (top_65) still missed by 80.4 ps, and
without any pin buffers (top_66) the flow reached -35.9 ps. The pin buffers
were added in top_47 for slow edges at partition pins that sign-off's
extraction reads up to 1.46 times slower, and the last repair's slew target
of 260 ps now covers those (record Top last repair). The rule is removed.

Long nets
---------

Every miss of top_66 runs from ``u_db_station`` into block 3, some 400 um
along the spine. The repair buffers each bus bit as a chain of BUFx12f
that taps one block per stage, and the router put long stretches of that
chain on M2 and M4. One net into block 3 ran 81.9 um on M2 alone, and the
block 3 end of a chain took 100 to 115 ps a stage with a 157 ps edge at the
pin. Nets whose pins lie more than ``long_net_span`` apart are now kept to
M4 to M7 from global routing on, and the repeaters that later repairs add
keep the rule. A wire limit at the tree stage instead (top_67) made the
chains slower.

========  ==================================================  ===========  =========  =============  ==========
Run       Change                                              Flow setup   Flow hold  Port skew SS   Router
                                                              (ps)         (ps)       / FF (ps)      markers
========  ==================================================  ===========  =========  =============  ==========
top_64    scripts of top_55 on ingress_21 and block_11        -80.7        5.2        16.5 / 11.8    0
top_65    pin buffers at partition outputs only               -80.4        5.1        16.7 / 11.9    0
top_66    no pin buffers                                      -35.9        5.1        16.6 / 11.9    0
top_67    top_65 with an 80 um wire limit at the tree stage   -58.2        1.1        20.1 / 11.2    0
top_68    top_66, nets over 60 um on M4 to M7 (4,132 nets)    stopped      stopped    stopped        90,115
top_69    top_64, every bus net on M4 to M7 (3,841 nets)      stopped      stopped    stopped        71,740
top_70    top_66, nets over 150 um on M4 to M7 (121 nets)     +4.7         5.1        14.5 / 11.2    0
top_71    top_70's scripts on block_39                        -35.9        3.8        10.2 / 10.0    0
top_72    top_71 with nets over 100 um (2,982 nets)           stopped      stopped    stopped        81,968
top_73    top_71 with those nets on M5 to M7                  -37.7        5.1        14.8 / 13.5    0
========  ==================================================  ===========  =========  =============  ==========

Top_68, top_69 and top_72 put so many nets on the upper layers that the
spine could not hold them, and detailed routing stopped after two rounds.
Sign-off's slack, clocks and electrical checks on top_70 read -3.5 ps of
setup on ``u_block3/cfg_err`` into ``u_axi_bridge.u_core.answer_error``,
-2.6 ps of hold at FF on ``axi_rst_n`` into ``u_axi_bridge.u_core.reset_n``,
and passed port skew at every corner and every slew.

Port skew
---------

Port skew passes in every run on ingress_21. The narrower ingress moves
every block 7.3 um west, the tree that the tree builder makes has no clock
wire over 200 um (top_71; top_55 had one of 288 um into ``u_pb_stage2``'s
branch), and the two passing-bus stages lie
within 10 to 17 ps of the port registers' mean at both corners in the
flow. No change to the clock scripts was made for it.

Block 3 and the spine
---------------------

On block_39 the same scripts miss again on the bus into block 3, by 35.9 ps
(top_71), with the chains of four BUFx12f stages of 100 ps each that top_66
had. In top_55 the same path met setup by 36.6 ps with three stages, and the
launch-to-capture figures of the two runs differ by under 5 ps. The number
of stages that the chain takes to block 3, and the layers it lands on,
decide the path, and neither is controlled by the flow. A repeated path to
block 3 of its own, planned with the bus, is the fix that this record
points to. It was not made.

GDS of the unit
---------------

Sign-off's whole run on top_71 failed LVS before tracing a connection::

    FAIL  lvs          1 of 3 items passed, 610 s
            fail gds/cells: 1 cells differ between the GDS and the database: mcr_block is not drawn as in its library

The new grids gave the block and the ingress vias of the same name with
different enclosures (``VIA_VIA45_1_5_58_58``, ``VIA_VIA56_1_2_66_58`` and
``VIA_via5_6_312_288_1_5_58_322``). The unit's GDS merge skips a cell that it
already holds, so the blocks were drawn with the ingress's vias. A
partition's GDS now gives its vias the partition's name, and the merge stops
with an error on any cell of a partition that the unit already draws, other
than the kit's. On the partitions' earlier GDS files it stops::

    build/mcr_ingress/final.gds: cells already in the unit: VIA_VIA12 VIA_VIA23 VIA_VIA34 VIA_VIA45 VIA_VIA56

With the renamed vias, every cell of ``mcr_block`` and ``mcr_ingress`` in the
unit's GDS has the same shapes as in the partition's own GDS. The partitions'
GDS files changed with the names, so their whole runs were made again.

Result
------

Sign-off's whole run on top_71 passes port skew at every corner, every
slew, LVS, routing, levels and the die-area goal. It misses setup by
30.4 ps on 315 endpoints of the bus into block 3 and hold by 0.2 ps at FF on
one crossing from ``axi_clk`` into ``clk`` in the bridge, and its IR rows
stay marked as a fault of the check (run record Whole sign-off runs). Its
DRC finds 358 M4.W.3 markers over the ingress's staging register files, at
the landings of the ingress's macro M5 pairs on the files' M4 bars. The
files are black boxes without drawn metal, and the ingress's own DRC, in
its whole run and in a second draw of windows, found none. Which of the two
is right was not settled.
The top's route check, flat timing, clock spread, SLVT share and bus plan
were run on top_71 and pass, with the flow's and flat timing's setup misses
listed in ``signoff/pending``.
