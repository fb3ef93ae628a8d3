Top: planned repeaters on the spine and the bridge at mid-spine
===============================================================

Sign-off's whole run on top_71 missed setup by 30.4 ps on 315 endpoints of
the distribution bus into block 3, and hold by 0.2 ps at FF on one crossing
from ``axi_clk`` into ``clk`` (record Top on the signed-off partitions). Flat
timing read -36.1 ps on the same bus, -31.4 ps from ``pb_in`` into
``u_pb_stage1`` and -16.8 ps on block 3's credit return. This record follows
runs top_74 to top_79, made from the scripts of top_71 on block_39 (its
views equal block_41's) and on ingress_21 or ingress_22, at four threads.

The bus into block 3
--------------------

Flat timing of top_71 at SS, the worst path::

    u_db_station.db_data_out[480]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   53.7   674.1 ^
    _08853_/Y (INVx8_ASAP7_75t_SL)                                 12.1   686.2 v
    rebuffer4938/Y (BUFx12f_ASAP7_75t_SL)                          35.0   721.2 v
    load_slew8824/Y (BUFx12f_ASAP7_75t_SL)                        104.8   826.0 v
    load_slew8825/Y (BUFx12f_ASAP7_75t_SL)                         99.3   925.2 v
    load_slew8826/Y (BUFx12f_ASAP7_75t_SL)                        100.7  1025.9 v
    u_block3/input3212/Y (BUFx4_ASAP7_75t_L)                      124.2  1150.1 v
    ...
    -36.1   slack (VIOLATED)

The repair had buffered each bit as one stage a block: the buffers stood at
x = 215, 340, 448 and 557 um, some 110 um apart, and each stage drove about
125 to 145 um of wire on M4 and M6 (10 to 20% on M2). The router's
extraction gives those nets 2.9 to 3.9 kOhm and 31 to 35 fF, about 27 Ohm
and 0.25 fF a um, two thirds of it coupling to the neighbouring bus wires.
For that wire the kit's SLVT buffers are fastest at 60 to 70 um a stage
(BUFx12f, about 0.7 ps a um, from the Liberty tables), where the chain ran
at 0.9 ps a um. The specification's plan assumed 0.6 ps a um.

Failed try: station clock offsets (top_74)
------------------------------------------

The ingress to ``u_db_station`` leg had 129 ps of setup and the bus into
block 3 none, so the clock balance was given an offset of -50 ps for the
leaves that serve ``u_db_station`` alone (and +30 ps for ``u_cr_station``).
The balance can only add delay stages, and before it the station's leaves
stood within 50 ps of the latest end, so the offset raised the target of
every other end instead: the port registers' mean arrival rose from 574 to
621 ps at SS, and the flow's setup reached only -30.6 ps, now on block 3's
``cfg_err`` into the bridge. The change was dropped.

Planned repeaters (top_75, top_76)
----------------------------------

Before the repair at detailed placement, every net whose pins lie more than
200 um apart along the strip now gets BUFx12f repeaters in SLVT, no more than
70 um apart, on the line from its driver towards its farthest load on each
side; every load taps the stage nearest to it, and the repeaters are kept
from later repairs (``repeat_long_nets`` in the top's flow). The ingress to
station leg, 160 to 180 um, is left to the repair. Top_75 put 3,858
repeaters on 718 nets. Global routing's first pass overflowed on 72,941
tracks, against 409,513 in top_71, and ended with no overflow.

The flow met setup at +5.2 ps and hold at +5.0 ps, with no router marker.
Sign-off's slack, clocks and electrical checks on top_75 passed the bus into
block 3 and the FF crossing, and missed setup by 16.6 ps on 16 endpoints from
block 3's ``cfg_ack`` into the bridge's ``answered`` and ``answer_*``
registers, and hold at SS by 0.6 ps on four ``pb_in`` inputs into
``u_pb_stage1``. The four repeaters on the answer path ran at about 40 ps a
stage, 0.47 ps a um.

The tree builder's latest end had moved: a 246 um clock wire towards
``u_pb_stage2`` took 130 ps, the balance padded every end to it, and the port
registers' mean arrival rose from 574 to 666 ps at SS. The 5% derate on that
latency cost the ``pb_in`` hold at SS.

Top_76 is top_75's scripts on ingress_22 (record Supply via landings on the
staging register files) and gave the same DEF.

The bridge at mid-spine (top_77)
--------------------------------

The bridge answers all five partitions, and beside the stations it stood
430 um from block 3's configuration pins and 200 um from the ingress's.
Its fence, its AXI pins and its scan pins now stand over the channel between
blocks 1 and 2: about 270 um from block 3 and 310 um from the ingress, both
within the lengths from which the partitions' configuration budgets were
derived (doc/budgets.rst). The AXI ports have 512 ps of ``axi_clk``.

The tree changed with the floorplan: 117 leaves and partitions against 200,
and the port registers' mean arrival fell to 561 ps at SS and 343 ps at FF.
The flow met setup at +3.2 ps and hold at +5.1 ps. Sign-off's slack check
missed one ``mci_data`` input into the ingress by 0.1 ps.

Failed try: clock wires cut before the balance (top_78)
-------------------------------------------------------

On top_75's floorplan, cutting clock wires over 200 um before the balance
(as the last repair does after it) removed the 246 um wire, and the mean
arrival fell to 632 ps, but the flow missed setup by 20.3 ps on block 3's
answer into the bridge and on ``pb_in``. It was not kept; the bridge's move
removed the long wire by itself.

Surplus hold cells (top_79)
---------------------------

In top_77 the worst ``mci_data`` inputs into the ingress read 4.3 ps of setup
at SS and 41 ps of hold at FF, behind two hold cells from the tree stage's
repair on placement estimates, and sign-off's reference register stood 11
ps later than the flow's. The top's last repair now takes such cells out as
the partitions' does: on each path within 15 ps of the setup margin, a hold
cell with one load goes, longest first, while each corner keeps the hold
margin and 1 ps more. It took out 132 cells. Only the ECO and finish stages
ran again, and a rebuild of the top from its floorplan gave the same DEF.

Figures
-------

========  ===========================================  ======  ======  ==========  ========
Run       Change                                       Flow    Flow    Port skew   Router
                                                       setup   hold    SS / FF     markers
                                                       (ps)    (ps)    (ps)
========  ===========================================  ======  ======  ==========  ========
top_71    scripts of the last landing                  -35.9   3.8     10.2 / 10.0 0
top_74    station clock offsets                        -30.6   5.0     11.0 / 9.7  0
top_75    planned repeaters                            +5.2    5.0     14.8 / 23.9 0
top_76    top_75 on ingress_22 (same DEF)              +5.2    5.0     14.8 / 23.9 0
top_77    top_76 with the bridge over channel 1        +3.2    5.1     16.8 / 22.1 0
top_78    top_76 with clock wires cut before balance   -20.3   5.1     19.9 / 27.5 0
top_79    top_77 with surplus hold cells taken out     +5.6    5.1     16.8 / 22.1 0
========  ===========================================  ======  ======  ==========  ========

Sign-off's slack, clocks and electrical checks (``--only``):

========  ====================================  ===================  ================
Run       Setup                                 Hold                 Port skew SS/FF
========  ====================================  ===================  ================
top_71    -30.4 ps, 315 endpoints (bus)         -0.2 ps at FF        8.8 / 10.9 ps
top_75    -16.6 ps, 16 endpoints (answer)       -0.6 ps at SS        not read
top_77    -0.1 ps, 1 endpoint (mci_data)        +3.6 ps              pass
top_79    +7.7 ps                               +2.7 ps              27.8 / 29.3 ps
========  ====================================  ===================  ================

Flat timing on top_79 (``make flat-timing``) meets setup at +5.6 ps and hold
at +18.1 ps at SS and +4.2 ps at FF in both modes. Every bus segment meets
setup: the distribution bus into block 3 at +26.8 ps, ``pb_in`` into
``u_pb_stage1`` at +7.8 ps, and block 3's credit return at +108.7 ps
(doc/bus_plan.rst). The clock spread over port and station registers is
41.3 ps at SS and 27.4 ps at FF, against 120 ps. The top alone is 39.7%
SLVT with the repeaters; the unit is 9.8%, against 28%.

The project's IR check with the partitions fed at their strap crossings
(``make top-ir-standin``) reads 1.61% on VDD and 1.89% on VSS against 2.0%,
where top_71 read 1.33% and 1.37%; the worst nodes lie at
``u_pb_stage2``'s registers and clock stages in the channel between blocks
2 and 3.

The whole run on top_79 is recorded in Whole sign-off runs.
