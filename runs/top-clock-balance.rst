Top clock balance, last repair and supply grid
==============================================

The top was rebuilt from the partitions of runs block_11 and ingress_10.
Runs top_18 to top_36 took it from a detailed-route stage that overflowed
global routing to a routed layout that meets setup and hold in the flow's
timing, with its clock arrivals through the hierarchy within 63 ps at SS, and
with the M8 and M9 grid that the integration notes derive. ``top_36`` is the
layout in ``build/mcr_top``. Run top_32 rebuilt ``top_31`` from the committed
scripts byte for byte.

.. image:: top-clock-balance.png

Results
-------

The timing figures are the flow's, at SS for setup and at SS and FF for hold,
on parasitics extracted from the routed layout. Flat timing reads every level's
routed netlist and parasitics in one session (``make flat-timing``).

=======  ==================================================  =======  ========  ========  =========  =========
Run      Change                                              Cells    WNS (ps)  TNS (ps)  Hold (ps)  Flat (ps)
=======  ==================================================  =======  ========  ========  =========  =========
top_18   partition pins delayed to the top's registers                overflow
top_19   HB delay cells for hold                             17,131   -59.0     -1,521    5.1
top_21   clock changes routed before the repair              17,150   -59.0     -1,512    5.1
top_22   no partition delay                                  22,549   -23.8     -3,919    5.3
top_23   every leaf and partition pin to the latest          20,587   -18.8     -92.6     0.9
top_24   last repair on the routed database                  21,126   -4.1      -5.0      0.9
top_26   higher area price in the repair                     16,786   -4.3      -4.3      5.1
top_27   balance again on the routed trees                   17,239   -16.4     -398.0    5.1        -15.6
top_28   only the partitions again on the routed trees       16,551   -107.6    -5,871    5.0
top_30   six repair rounds that route for any gain           17,528   +0.6      0.0       5.1        -4.2
top_31   integration grid on M8 and M9, north pins on M5     22,231   +3.8      0.0       5.1        -20.4
top_35   long clock wires buffered at the tree                        -70.1     -8,793    5.1
top_36   long clock wires buffered on the routed database    22,232   +2.3      0.0       5.2        -20.1
top_37   last repair with TT loaded as well                           +6.0      0.0       5.2
top_38   last repair held to 290 ps of slew                  22,248   +6.7      0.0       5.2
top_39   supply vias to M7 spread to 0.078 um                         -44.9     -30,694   5.0
=======  ==================================================  =======  ========  ========  =========  =========

Cells are those of the top, with hold and delay cells. Every run routed with no
router DRC marker. Runs top_37 to top_39 were built in a separate folder and
not kept, and top_37's figures are those of the last repair. Run top_20
stopped on a script fault, top_25 was stopped when it began to rebuild a
partition, and top_29 rebuilt top_27 exactly.

Global routing in the south port strip
--------------------------------------

The clean rebuild overflowed global routing up to 381% near (109.4, 5.7) um,
in the 4 um strip between block 0 and the south edge. The hold repair at the
clock tree had put 2,911 hold buffers there, five on most bits of
``eg0_data``. At FF a block's output launches before the mean of the top's
registers, whose tree is bound by wire delay while the block's is bound by
cells::

    u_block0/clk (mcr_block)     234.8 at FF   375.6 at SS
    u_block0/egr_data[100]       433.9 at FF   724.3 at SS
    required at the port         467.8 at FF   683.7 at SS

Freeing the kit's HB delay cells for hold repair took the count at the tree
from 4,677 to 1,966 and the strip routed.

Clock balance
-------------

The tree builder placed the top's registers up to 150 ps apart and left
``u_pb_stage2`` some 110 ps after the others, while the partition pins, with
the latency inside from their views, came up to 60 ps apart. The CTS stage
now measures each leaf of ``clk`` by the mean arrival at its registers and
each partition pin by its arrival plus the latency of its view at the pin's
slew, and puts ``BUFx4`` delay stages in front of every leaf or pin that ends
earlier than the latest by more than half a step. On the routed trees the
estimates were up to 40 ps off, so the same is done once more after the first
detailed route::

    clk: 114 leaves and partitions, 359 delay stages, from 716.4 to 773.4 ps
    clk: 114 leaves and partitions, 175 delay stages, from 769.0 to 794.4 ps

Taking stages off the partitions alone after routing (``top_28``) moved the
distribution bus's routes into block 3 and cost 90 ps, so the balance over
all leaves stayed. The clock spread at port and station registers through the
hierarchy, measured flat (``make clock-spread``):

=======  ==============  ==============
Run      SS              FF
=======  ==============  ==============
top_27   56.0 ps         59.3 ps
top_30   56.1 ps         59.6 ps
top_31   63.2 ps         65.0 ps
top_36   63.1 ps         74.4 ps
=======  ==============  ==============

The repair before detailed routing had timed the ``axi_clk`` delay chain
and the new stages on stale wires, and put two ``HB4xp67`` cells (94 ps each)
on the crossing from ``clk`` to ``axi_clk``. The changed clock nets are now
routed and extracted before that repair.

Last repair
-----------

A stage on the routed database repairs on extracted parasitics, routes and
extracts again each round (``flow/top/eco.tcl``). Three rounds that each had
to gain 0.2% of the period stopped at -16.4 ps on the bridge's read-back
paths from block 3. Six rounds that route for any gain met them. Round 4 was
kept at -7.227 ps of setup slack (total -16.494 ps) and round 5 at +0.505 ps
(total 0), both with 5.075 ps of hold slack.

Supply grid
-----------

The sign-off command's IR check now feeds each rail at every M9 strap of
that rail under each bump's 10 um landing, at three heights, as the
integration notes require (``scripts/bump_sources.py`` writes the list into
``signoff/mcr_top.toml`` from the final DEF). On ``top_30``'s straps of
1.6 um on a 21.6 um pitch that gave 8.36% on VDD and 12.45% on VSS, since
a landing covers at most one strap. With 2.0 um straps alternating at a
6.0 um pair pitch, as the integration notes derive, ``top_31`` read::

    VDD: 1.63 % at 28.6 mW
    VSS: 1.80 %

against the 2.0% limit, with the power of the top's cells (28.6 mW).
That grid had shorted ``scan_out[3]`` on M7 to a supply strap at the north
edge before. The north pins now use M5 alone, which no strap of the top
occupies.

The whole sign-off run adds each partition's power from that partition's
whole run, 1.18 W for the unit, and the drop then rises to 9.35% on VDD and
10.39% on VSS, at the blocks' supply pins::

    fail drop/VDD: 9.3479 % (at most 2), 65.4 mV at u_block3 (612.36, 88.089)
    fail drop/VSS: 10.387 % (at most 2), 72.7 mV at u_block0 (147.528, 87.705)

The integration notes derived the bump pitch from the SRAM power alone, and
the blocks take their current through the top's M7 straps onto their M6 pins.
Both need to be derived again for the unit's whole power. The drop stands in
``signoff/pending``.

Flat timing of ``top_31`` misses setup at SS by 20.4 ps on the first
passing-bus segment and on some ``mci_data`` inputs into the ingress, where
the flow's timing meets them. Flat timing measures the input budgets from the
mean arrival of all registers, the partitions' included. Hold is met in
both modes at both corners.

Long clock wire
---------------

The first whole sign-off run, on ``top_32``, read a 379 ps slew at
``clkbuf_8_2_0_clk/A`` against the libraries' 320 ps limit, at the end of a
290 um wire from a ``BUFx16f`` near the root. The tree builder had already
warned of one such clock net, with slews of 350 and 347 ps at
``clknet_7_1_0_clk``.

Buffering such wires at the tree (``top_35``) changed the tree's balance and
left setup 70 ps short after the last repair. The buffer is therefore put in
on the routed database, ahead of the last repair, halfway along every clock
wire whose ends stand more than 200 um apart. On ``top_36`` that was the one
wire, and the repair then met setup with no pin over its limits. Its round 5
was kept at +2.189 ps of setup slack (total 0) and 5.150 ps of hold slack::

    long clock wires: 1 buffers

Sign-off
--------

The whole sign-off run on ``top_36`` (run record Whole sign-off runs) failed
where the flow's timing met. The input budgets count from the register nearest
the mean clock arrival. Sign-off took ``u_pb_stage2.data_out[329]`` at
777.7 ps, and the flow's own reading of the same constraints a register at
742.6 ps, so the input paths into the partitions met by 8 ps in the flow and
missed by up to 19.9 ps at sign-off::

    fail setup/func/SS: -0.019887 ns (at least 0), mci_data[131] to u_ingress/mci_data[131]; 297 of 7838 endpoints miss
    fail hold/func/FF: -0.008001 ns (at least 0), axi_rst_n to u_axi_bridge.u_core.reset_n$_DFF_P_/D; 2 of 7838 endpoints miss

Loading TT in the last repair as well (``top_37``) did not move the flow's
reference register. Three slews of up to 333 ps stayed at sign-off after a
last repair held to 290 ps (``top_38``), and spreading the V6 cuts of the
top's supply stacks, which break the deck's 45 nm spacing 41,841 times, moved
the clock tree and left setup 45 ps short (``top_39``). Port skew passed at
SS and TT and missed at FF by 11 ps on ``u_pb_stage2``. The IR drop with the
run's own power was 2.16% on VDD and 2.74% on VSS while only the ingress had
a whole run of its own on its current layout, and 9.35% and 10.39% once both
partitions had. All of these stand in ``signoff/pending``.

Not checked
-----------

Each change was judged on the routed layout only, and the tree builder's
result moves by tens of picoseconds with any change upstream of it, so the
effect of each change is not separated from that. The whole sign-off run on
``top_32`` was stopped after its timing, clock and electrical checks, once
the long clock wire was found. Runs top_37 to top_39 were judged by the
flow's timing and, for top_38, by the sign-off command's slack and
electrical checks alone.
