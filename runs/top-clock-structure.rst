Top clock through the hierarchy
===============================

In top_41 ``clk`` reaches the registers 716 to 794 ps after the port at SS.
The tree builder took every register and the five partition pins as sinks,
each pin with its view's insertion delay, and the flow then padded every leaf
and pin to the latest end (359 and then 175 BUFx4 stages). The 5% derate on
that latency was taken to cost some 75 ps on every crossing between a
partition and the top.

Trial structure (top_44)
------------------------

A trunk from the ``clk`` port, two BUFx16f along the north edge, ends on a
junction buffer at (320, 200) um, half way between the farthest partition
pins (ingress 28.5 um, block 3 612.1 um). From the junction one branch of
BUFx16f, one every 100 um or less, goes to each partition pin and to two
taps of the top's registers, west for the stations, the bridge core, the
reset pipeline and ``u_pb_stage1``, east for ``u_pb_stage2``. The tree
builder builds only below the taps and on ``axi_clk``. Each tap waits for the
latest partition with BUFx4 stages at its input, and each leaf and partition
pin is then padded one stage at a time, estimated after each stage, up to the
latest partition. The changes are kept in ``runs/top_clock_structure.patch``
against the flow of top_41.

At the tree stage the estimates looked better::

    clk: 7 branches, 21 trunk and branch buffers
    clk_tap_west5416: 8 delay stages, registers at 610.5 ps against 604.5 ps
    clk_tap_east5417: 5 delay stages, registers at 600.9 ps against 604.5 ps
    clk: 106 leaves and partitions, 15 delay stages, from 596.3 to 616.9 ps

The worst path after the stage's repair, from ``u_block3`` to
``u_axi_bridge.u_core.answered``, read -13.3 ps, where the same stage of
top_41 read -30.0 ps. After routing and the
last repair the trial was worse than top_41:

==========================  ==============  ==============
Flow figure (SS)            top_41          top_44
==========================  ==============  ==============
latency at the registers    716 to 794 ps   546 to 615 ps
partition pins              490 to 533 ps   329 to 385 ps
setup, worst                -19.0 ps        -32.6 ps
setup, total                -73.2 ps        -1,379.2 ps
hold, worst                 5.2 ps          5.1 ps
==========================  ==============  ==============

The misses in top_44 are block outputs into the bridge (32 endpoints, worst
-32.6 ps), ``pb_out`` (70, -18.9 ps), ``eg1_data`` (64, -11.5 ps), the
distribution bus into block 3 (4, -13.4 ps) and one credit station output.
No sign-off run was made on top_44.

What the derate costs
---------------------

The one path ``u_block3/cfg_err`` to ``u_axi_bridge.u_core.answer_error``
was read from both final reports. Launch is late (x1.05) up to the block's
pin, capture early (x0.95), and the common path is returned as reconvergence
pessimism. The block's own tree, about 251 ps in its view, is inside the
block's arc and carries another 12.6 ps of derate in both runs.

======================================  ==========  ==========
Path ``cfg_err`` to ``answer_error``    top_41      top_44
======================================  ==========  ==========
launch at ``u_block3/clk``, late        489.9 ps    351.1 ps
capture at the register, early          680.8 ps    510.4 ps
derate on the top's clock paths         59.1 ps     43.6 ps
reconvergence pessimism returned        21.0 ps     15.7 ps
net clock derate, with the block's      50.7 ps     40.5 ps
capture less launch, without derate     250.0 ps    202.9 ps
slack                                   -10.1 ps    -32.6 ps
======================================  ==========  ==========

So the derate costs some 51 ps on this crossing in top_41, not 75 ps,
because the tree builder's trunk gave 210 ps of common path. The trial
saves 10 ps of it. The rest is bounded by the partitions' own trees (251 ps
in the block's view) and by the branch from the unit's centre to the
farthest pins (about 200 ps at 0.5 ps/um buffered), which no top structure
removes. The trial lost 47 ps in balance instead: its capture less launch,
without derate, fell from 250.0 to 202.9 ps, since the balance compares each
leaf's derated arrival with the partition pin's derated arrival plus the
view's latency without derate, and the bridge core ended some 20 ps earlier
than the latest partition.

Review
------

A review of the trial's plan against the requirements alone found 13 faults,
which stand in the design review under the clock through the hierarchy.
The main ones are that the top was matched to the latest partition end
rather than to the partitions' port-register mean, that the BUFx4 stages at
the taps scale as cells (0.53 from SS to FF) while the partitions' trees and
the branches scale at 0.60 to 0.67, which moves the top some 35 ps against
the blocks at FF, and that the ``axi_clk`` delay chain shares no path with
``clk``.

Outcome
-------

The build keeps top_41. A structure that beats it needs the balance held at
the partitions' port-register mean at SS and FF, delay at the taps in wire
and BUFx16f rather than BUFx4, and shorter partition trees, since those set
the floor of the derate. None of these was run.

Root between the passing-bus stages (top_58 to top_60)
-------------------------------------------------------

Port skew at FF stays open in top_55 because the tree builder starts at the
``clk`` port at x = 211 um, beside ``u_pb_stage1`` (x = 224 um). That side
is padded with BUFx4 stages, which scale as cells from SS to FF, while
``u_pb_stage2`` (x = 534 um) is reached over two 144 um wires, which hardly
scale. The flow's report of the 1,155 port registers on top_55 shows it
(``final_port_skew.rpt`` and a per-group read of the same arrivals)::

    ss  u_pb_stage1  mean 721.3 ps   u_pb_stage2  mean 727.4 ps
    ff  u_pb_stage1  mean 431.0 ps   u_pb_stage2  mean 486.4 ps

Three kinds of change were run from the tree stage or the last repair of
top_55, with the partitions of the build:

=======  ================================================  =============  =============  ==========
Run      Change                                            Port skew SS   Port skew FF   Flow setup
                                                           (flow, ps)     (flow, ps)     (ps)
=======  ================================================  =============  =============  ==========
top_55   build                                             26.2           38.0           -8.4
top_56   last repair cuts clock wires over 200 um into     42.0           44.7           -7.0
         60 um segments
top_57   the same with 100 um segments                     32.1           41.3           -7.4
top_58   a two-buffer trunk from the port to a root at     14.2           9.4            -57.8
         (379, 200) um, the tree built from there
top_59   top_58 with ``axi_clk`` on a trunk of its own     13.5           9.0            -96.2
         to the same root
top_60   top_58 with a full setup repair ahead of the      stopped        stopped        stopped
         last repair
=======  ================================================  =============  =============  ==========

Cutting the long wire adds more cell delay than it removes wire delay, so
``u_pb_stage2`` only ended later. Two further tree-stage tries with the tree
builder's distance between buffers at 80 and 120 um were stopped after the
tree stage: at 80 um the balance needed 731 delay stages (359 in top_55) and
ended at 845 to 881 ps, and at 120 um the 288 um wire stayed.

The root in the middle does what the structure should. The balance needed
126 delay stages instead of 534, the registers end about 110 ps earlier, and
the port registers lie within 14.2 ps at SS and 9.4 ps at FF. The crossing
from block 3 into the bridge gained 12 ps (+23.8 ps against +11.7 ps in
top_55). Setup was lost elsewhere, on the distribution bus from
``u_db_station`` into block 3 (-57.8 ps, about 290 endpoints) and on
``pb_out`` (-43.2 ps). The clocks of these paths moved by less than 16 ps
against top_55, but their cells came out smaller (the ``pb_out`` driver an
INVx3 in LVT where top_55 has an INVx6 in SLVT), and the data path to block 3
took one long stage more (501 ps against 392 ps). The tree stage's repair
sized them for the estimated clock, and the last repair on the routed
database changes only a few cells a round. Top_60 put a full setup repair in
front of the last repair; it only resized (-50.3 ps), and since the flow did
not route the 1,809 nets that it changed, extraction stopped on them. Top_59
also lost the bridge's crossings.

Top_58 met setup better than top_55 at the end of its routing stage
(-7.5 ps against -29.9 ps, before the last repair). The last repair then put
171 buffers at partition pins (21 in top_55), since many more paths lay
within 10 ps, and these cost the bus into block 3 up to 50 ps. Three more
tries followed from top_58:

=======  ================================================  =============  =============  ==========
Run      Change                                            Port skew SS   Port skew FF   Flow setup
                                                           (flow, ps)     (flow, ps)     (ps)
=======  ================================================  =============  =============  ==========
top_61   top_58, pin buffers at partition outputs only     14.5           9.6            -32.4
top_62   top_58 without pin buffers                        14.5           9.6            -28.7
top_63   top_61 with wires over 100 um buffered at the     13.5           10.1           -100.3
         tree stage
=======  ================================================  =============  =============  ==========

In top_61 and top_62 the misses are the bus from ``u_db_station`` into
block 3 alone (-28.7 ps on ``db_data[498]``). The launch and capture clocks
stand within 4 ps of top_55's, but the bus arrives 77 ps later, with a
161 ps edge at the block's pin where top_55 has 104 ps, so the block's setup
arc takes 11 ps more. The routed repair only resizes, and does not take that
back. Cutting clock wires over 200 um before the routed balance as well
changed nothing, since this tree has none, and giving late long nets wider
spacing in the repair on global routes gave a byte-identical layout. Top_63
moved the misses to ``pb_in`` into ``u_pb_stage1`` (-100.3 ps) and
``axi_rst_n`` (-63.9 ps).

The build keeps top_55. The root in the middle is the structure to keep for
port skew, but the layouts built on it have so far lost 29 to 100 ps of
setup on long crossings that top_55 meets, each run on a different one,
and no cause common to them was found.

