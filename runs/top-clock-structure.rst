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
