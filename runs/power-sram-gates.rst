Clock gates on the SRAM clocks
==============================

This is the first attempt at power recovery after release 1.1. The change is
kept as ``runs/power_sram_gates.patch`` (the RTL and four flow scripts), which
applies to the release's sources, and the build does not take it yet. With
it, both partitions and the top (run top_85) pass sign-off's timing groups
and flat timing passes at SS and FF, but no whole sign-off run was made at
any level. The run names below are block_42 and ingress_23 for the gated
partitions, and top_80 to top_85 for the tops built on them.

Cause
-----

The run record Power by group at each level found 706.1 mW of the unit's
1171.8 mW (top_79) in the SRAM macros' clock pins. The kit's Liberty for the
``fakeregfile`` and ``fakeram`` models charges 1.345 pJ on every edge of every
macro clock pin, whether the macro is accessed or not, and no macro clock was
gated. In block_39 the nine files of ``u_buffer_bank1`` are never written or
read in the workload, yet each draws its full clock power. From block_39's
``power/instances.tsv`` and ``activity/activity.tcl``::

    u_buffer_bank1_word0.u_macro  fakeregfile_128x64  0.008406  0.0  0.000129  0.008535
    u_buffer_bank1_word0.u_macro.wclk    {3.125e+09 0.5}
    u_buffer_bank1_word0.u_macro.wen_in  {0 0}
    u_buffer_bank0_word0.u_macro.wen_in  {2.38914e+06 0.293578}

The enables of bank 0 are asserted in 29.4% of the workload's 837.12 ns, and
the subset table's ``ce_in`` in 7.6%, while their clock pins toggle in every
cycle.

Change
------

Each SRAM wrapper now drives every macro clock pin from its own clock gate
(``mcr_clock_gate``, an ``ICGx1_ASAP7_75t_L`` with SE on ``scan_en``):

==================  =====================  ================  ==================
Wrapper             Macro pin              Gate              Enable
==================  =====================  ================  ==================
``mcr_rf_128x64``   ``wclk``               ``u_write_gate``  ``write``
``mcr_rf_128x64``   ``rclk``               ``u_read_gate``   ``read``
``mcr_rf_64x64``    ``wclk``               ``u_write_gate``  ``write``
``mcr_rf_64x64``    ``rclk``               ``u_read_gate``   ``read``
``mcr_ram_256x64``  ``clk``                ``u_macro_gate``  ``enable``
==================  =====================  ================  ==================

Every wrapper has a ``scan_en`` input, connected in ``mcr_block``,
``mcr_block_subset``, ``mcr_ingress``, ``mcr_ingress_staging`` and
``mcr_ingress_group_table``. A block gains 37 gates (two for each of the 18
buffer files and one for the subset table), and the ingress gains 20 (two for
each of the 8 staging files and one for each of the 4 group table macros). The
output register beside each macro stays on the free clock.

The function at the ports is unchanged. The register file models write only
when ``wen_in`` is high at the ``wclk`` edge and update ``rdata_out`` only when
``ren_in`` is high at the ``rclk`` edge, so a ``wclk`` edge with ``wen_in`` low
or an ``rclk`` edge with ``ren_in`` low changes nothing. The 256x64 model
writes only with ``ce_in`` and ``we_in`` and updates ``rd_out`` only with
``ce_in`` and not ``we_in``, so an edge with ``ce_in`` low changes nothing
either. Each gate is opened by exactly the enable that the model samples, so
the gate removes only edges that the model ignores. The macro's read data is
held while the gate is closed, and the free-running output register copies the
same value again. In ``shift`` the gates are open (SE high), as the macro
clocks were before.

Function
--------

``signoff run signoff/NAME.toml -j 4 --only lock,design,bench`` passed at every
level, each with its own output folder, all twelve testbench runs included:

===============  ======  ======  =====  ===================  ==================
Level            lock    design  bench  ingress_beats_pct    egress_beats_pct
===============  ======  ======  =====  ===================  ==================
``mcr_block``    PASS    PASS    PASS   100                  100
``mcr_ingress``  PASS    PASS    PASS   100                  100
``mcr_top``      PASS    PASS    PASS   100                  100
===============  ======  ======  =====  ===================  ==================

The workload ran from 318 ns to 587 ns (``bench_cycles`` 1308), as before.
The block's mutants check (``--only mutants``) caught 30 of 30 mutants over
all modules and 20 of 20 in control logic, as block_39 did.

Layout of the block
-------------------

``make mcr_block-place``, then ``make mcr_block-finish`` and
``make mcr_block-gds``, rebuilt the block from the RTL of commit abf5132 with
the unchanged flow (``THREADS=4``). The ingress was rebuilt the same way. The
"after" figures below are from these layouts. Synthesis gave 41,007 cells with
15,190 registers (block_39's netlist 41,096). After detailed placement the
worst setup path at SS is the same queue drop counter (``u_queues.dropped[9]``
to ``u_queues.full_drops[4]``) as on the layout before the change:

==========================  ===========  ========
Figure (``make report``)    Before       After
==========================  ===========  ========
worst setup at SS (ps)      +18.0        +17.4
worst hold at SS (ps)       +8.7         +9.2
cells                       50,561       49,953
utilization                 0.641        0.637
SLVT share                  6.3%         4.2%
global route overflow       0            0
==========================  ===========  ========

"Before" is ``flow/report.tcl`` run on the placed database of the layout that
was current before the change, in a separate output folder. Since placement
timing was as before, the block went on through the clock tree, routing and
finishing.

The gates' enables come from registers through one AND level and repair
buffers. At placement, with ideal clocks, the worst gating setup slack of the
37 new gates is +188.0 ps and the worst gating hold +123.8 ps. On the routed
block with the router's extraction, where each gate's clock pin lies about
100 ps earlier in the tree than the registers that launch its enable, the
worst gating setup at SS is +58.6 ps (the subset table's gate, whose enable
``lookup || pending`` has more logic) and the worst gating hold +106.8 ps at
FF. The macros' input pins keep their hold: the worst is +17.0 ps at FF
(+13.9 ps on the layout before the change) and +67.2 ps at SS, with the
Liberty's hold requirement included.

Power
-----

The block's power was read with sign-off's own power check on the routed
layout (``signoff run signoff/mcr_block.toml -j 4 --only power``), with the
workload's activity from the final netlist and the extracted parasitics, as in
a whole run. Before is block_39.

=================  ==============  =============  =========
Group              block_39 (mW)   after (mW)     Change
=================  ==============  =============  =========
clock network      11.84           11.64          -0.20
registers          13.56           13.52          -0.04
logic and buffers  9.60            9.43           -0.17
macros             217.57          84.65          -132.92
total              252.57          119.25         -133.33
=================  ==============  =============  =========

By macro, with the Liberty power of each instance (the added 3 or 5 mW left
out) and the edges a nanosecond on each of its clock pins:

====================  =====  ===============  ==============  ===============  ==============
Macros                Count  Edges/ns before  Edges/ns after  Before (mW)      After (mW)
====================  =====  ===============  ==============  ===============  ==============
``u_buffer_bank0_*``  9      3.125            0.917           8.567 to 8.612   2.667 to 2.681
``u_buffer_bank1_*``  9      3.125            0               8.535            0.129
``u_subset_table``    1      3.125            0.239           4.335            0.454
====================  =====  ===============  ==============  ===============  ==============

The idle bank 1 is left with its leakage, bank 0 pays for its clock edges only
in the cycles that write or read, and the subset table only in lookup and
table cycles. The clock gates' class grew by 0.40 mW (1,536 to 1,573 gates)
and the tree buffers' fell by 0.59 mW (433 to 488 buffers, smaller on
average), so the clock network changed by -0.20 mW.

Sign-off's power check cannot read the saving before routing. A copy of the
block's configuration outside the repository, whose ``files.def`` named the
placed DEF, stopped with::

    ERROR power        0 of 1 items passed, 318 s
            error run: extraction found no routed net

The check extracts parasitics from routed wires, so the routed block is the
first layout that it can read.

The ingress was laid out the same way (``make mcr_ingress-finish``) and read by
the same check (``signoff run signoff/mcr_ingress.toml -j 4 --only power``).
Before is ingress_22.

=================  ==============  =============  =========
Group              ingress_22 mW   after (mW)     Change
=================  ==============  =============  =========
clock network      3.15            2.70           -0.45
registers          6.74            6.70           -0.04
logic and buffers  5.07            5.37           +0.30
macros             121.95          57.94          -64.01
total              136.91          72.71          -64.20
=================  ==============  =============  =========

======================  =====  ===============  ==============  ===============  ==============
Macros                  Count  Edges/ns before  Edges/ns after  Before (mW)      After (mW)
======================  =====  ===============  ==============  ===============  ==============
``u_staging`` files     8      3.125            0.917           8.548 to 8.617   2.610 to 2.679
group table macro 0     1      3.125            0.239           4.336            0.455
group table macros 1-3  3      3.125            0               4.332            0.129
======================  =====  ===============  ==============  ===============  ==============

The tables were printed by::

    python3 scripts/power_groups.py --build DIR mcr_block=RUN mcr_ingress=RUN

with ``DIR`` holding the two power runs under the level names, and with
``--build build/signoff`` for block_39 and ingress_22.

The unit
--------

The top counts each partition with its own run's power and adds its own
cells. Sign-off's power check on top_85 (``signoff run signoff/mcr_top.toml
-j 6 --only power --out build/so_top_power85``) read the top's own cells at
27.38 mW (clock network 3.87, registers 8.51, logic 15.00). It took no
partition power (``macro_power_mw`` 0), since the partitions' runs beside it
were ``--only power`` runs and not whole runs, so the unit below is the sum
of the three levels' power runs:

==================  =========  ==========  =========
Part                Before mW  After mW    Change
==================  =========  ==========  =========
4 blocks            1010.29    476.98      -533.31
ingress             136.91     72.71       -64.20
top's own cells     24.62      27.38       +2.76
unit                1171.82    577.07      -594.75
==================  =========  ==========  =========

The top's own cells draw 2.76 mW more on top_85 than on top_79, 1.55 mW in
registers and 1.54 mW in logic, with 0.33 mW less in the clock network. The
cause was not read.

The unit is 49.2% of top_79's figure, against the goal of 85%
(996.0 mW). Every SRAM figure rests on the kit's typical-only models and on
the specification's added estimates, and is an estimate. The saving holds for
this workload, in which bank 1 and group table macros 1 to 3 stay idle and
bank 0 and the staging files are accessed in 29.4% of the cycles. Traffic
that uses both banks or every group table macro saves less.

Timing at sign-off
------------------

The routed block was read by
``signoff run signoff/mcr_block.toml -j 4 --only slack,electrical,clocks,routing,placement,macros,grid``.
Placement, grid, macros, electrical, clocks and routing passed. Slack failed
at SS in ``func``::

    FAIL  slack        35 of 36 items passed, 270 s
            fail setup/func/SS: -0.004197 ns (at least 0), db_data[247] to u_write.bus_data[247]$_DFF_P_/D; 2 of 33442 endpoints miss, by 0.005141 ns in all

==========================  ============  ============
Figure                      block_39      after
==========================  ============  ============
setup at SS (ps)            +1.3          -4.2
hold at SS (ps)             +15.8         +17.3
hold at FF (ps)             +7.4          +0.1
clock latency (ps)          248.7         273.5
clock skew (ps)             25.3          26.3
port register skew (ps)     13.1          17.9
clock pin slew at TT (ps)   44.4          37.6
placed cells                53,306        53,818
utilization                 67.1%         67.1%
==========================  ============  ============

Both failing endpoints (``u_write.bus_data[247]`` at -4.2 ps and
``u_write.bus_data[252]`` at -0.9 ps) are distribution bus inputs, each with a
hold cell and an input buffer ahead of its register. The worst setup and hold
paths of block_39 are the same group (``db_data[51]`` at +1.3 ps, ``db_data[16]``
at +7.4 ps of hold), and no failing path touches a clock gate or a macro. The
change of netlist moved placement enough to tip two of these near-zero paths.
The clock latency grew by 24.8 ps, which the top's tree must take up when the
top is balanced to the new block.

The routed ingress passed the same seven checks
(``signoff run signoff/mcr_ingress.toml -j 4 --only slack,electrical,clocks,routing,placement,macros,grid``):

==========================  ============  ============
Figure                      ingress_22    after
==========================  ============  ============
setup (ps)                  +18.9         +9.8
hold (ps)                   +9.0          +9.2
clock latency (ps)          213.6         212.4
clock skew (ps)             28.2          25.3
port register skew (ps)     10.0          9.8
clock pin slew at TT (ps)   29.1          28.2
placed cells                17,538        18,285
utilization                 72.2%         72.9%
==========================  ============  ============

The ingress's worst setup path is now the multicast ingress input
``mci_data[93]`` into ``u_receive.beat_data[93]``.

The gated macro clocks themselves met every check read here:

=============================================  ==========  ============
Check (router's timer, own extraction)         block       ingress
=============================================  ==========  ============
gate enable setup at SS                        +58.6 ps    +71.0 ps
gate enable hold at FF                         +106.8 ps   +95.1 ps
macro input pin hold at FF                     +17.0 ps    +17.1 ps
macro input pin hold at FF, before the change  +13.9 ps    +15.7 ps
worst macro clock pin slew at TT               23.7 ps     20.2 ps
worst macro clock pin slew at TT, before       22.7 ps     20.4 ps
=============================================  ==========  ============

These were read by short scripts of the router's timer on each level's
``12_finish.odb`` with its ``final.spef``. They are not part of the project,
and sign-off's clocks check counts only register clock pins.

Setup on the distribution bus inputs
------------------------------------

The layouts above were built with ``THREADS=4`` on make's command line. Both
levels were rebuilt from an empty build folder by ``make mcr_ingress-handoff``
and ``make mcr_block-handoff`` with the Makefile's own thread counts. Each
gave a ``final.def`` and ``final.gds`` equal byte for byte to the layout built
at 4 threads, so the judgements above hold for the layout that a clean
checkout builds. Note that make passes a target's thread count on to the
stages that it builds first, so from an empty folder every stage of the block,
synthesis included, ran at 8 threads, and every stage of the ingress at 4.

The failing path in sign-off's ``timing/func/SS/setup.rpt`` (block before the
swap), in ns::

                                  0.4480    0.7404 ^ input external delay
         1    2.0896    0.0176    0.0068    0.7473 ^ db_data[247] (in)
         1    0.9706    0.0103    0.0187    0.7659 ^ hold19565/Y (BUFx2_ASAP7_75t_SL)
         1   20.4549    0.1357    0.0650    0.8309 ^ input3298/Y (BUFx2_ASAP7_75t_L)
                        0.1441    0.0190    0.8499 ^ u_write.bus_data[247]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           -0.0042   slack (VIOLATED)

The register stands at x = 64.7 um, about 50 um west of its pin
(x = 109.6 um), as in block_39 (65.4 um). The port buffer, an LVT BUFx2 at
the pin, drives that wire with a 136 ps slew. The flow's own final report read
the same path at -6.7 ps, 2.5 ps below sign-off, so the ECO saw the miss and
did not correlate it away. Its SLVT register swap (late input registers) was
refused because hold at FF fell to 3.8 ps, under the 8 ps hold margin, and
the repair stopped unable to repair all setup
violations. The clock latency grew by 24.8 ps
with the macro clock gates, and an input budget counted from the mean
arrival loses about a tenth of the latency to the 5% derates on both clock
paths, so every bus input lost about 2.5 ps against block_39.

Each swap was tried on the routed block with the router's timer and the final
parasitics (bit 247):

=================================  ===========  ===========
Swap                               setup at SS  hold at FF
=================================  ===========  ===========
none                               -6.6 ps      +9.3 ps
register to SLVT                   +0.4 ps      +3.8 ps
``input3298`` to BUFx2 SLVT        +6.6 ps      +6.4 ps
``input3298`` to BUFx3 LVT         +15.6 ps     +2.0 ps
``input3298`` to BUFx4 LVT         +16.7 ps     +4.5 ps
=================================  ===========  ===========

The SLVT twin of the port buffer keeps its footprint and its wires, and
leaves hold at FF above the 0.7 ps by which the flow's hold on these inputs
read above sign-off's (``db_data[16]``, +0.8 ps in the flow and +0.1 ps in
sign-off). The ECO (``flow/eco.tcl``, slow input buffers) therefore gives each
LVT buffer on an input path under the setup margin its SLVT twin, longest
stage first, until setup reaches the margin, and keeps a swap only if setup
improves and hold stays 2 ps above zero at every corner. Only the block sets
``rebalance_hold``, so the ingress's flow is unchanged. On the block it took
seven buffers (``input3135``, ``input3297``, ``input3298``, ``input3304``,
``input3305``, ``hold27037``, ``hold27919``), and the final DEF differs from
the one before in these seven cells only. SLVT cells rose by seven.

The block was rebuilt from its routed database (``make mcr_block-handoff``)
and read by
``signoff run signoff/mcr_block.toml -j 4 --only slack,electrical,clocks,routing,placement,macros,grid --out build/so_block_layout8``.
Every group passed::

    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  clocks       10 of 10 items passed, 1189 s
    figures: ... setup_slack_ns=0.003908 hold_slack_ns=0.000127

=============================  ===============  ===============
Figure (sign-off)              before the swap  after the swap
=============================  ===============  ===============
setup at SS (ps)               -4.2             +3.9
``db_data[247]`` setup at SS   -4.2             +18.8
hold at SS (ps)                +17.3            +17.3
hold at FF (ps)                +0.1             +0.1
clock latency (ps)             273.5            273.5
port register skew (ps)        17.9             17.9
clock pin slew at TT (ps)      37.6             37.6
placed cells                   53,818           53,818
=============================  ===============  ===============

The worst setup path is now ``db_data[120]`` into ``u_write.bus_data[120]``
at +3.9 ps, which the flow read above its 5 ps margin and left alone, as on
the layout before the swap. The worst hold is still ``db_data[16]`` at FF
(+0.1 ps). With the router's timer, bits 252 and 253 went from -0.6 and
+0.4 ps of setup to +9.1 and +10.3 ps, with +5.2 and +5.5 ps of hold at FF.

The ingress was rebuilt with the changed ECO (``make mcr_ingress-handoff``),
gave the same ``final.def`` and ``final.gds`` again, and passed the seven
groups in ``build/so_ingress_layout8`` with setup +9.8 ps and hold +9.2 ps.

Sign-off's power check was run again on both final layouts
(``signoff run signoff/NAME.toml -j 4 --only power``, in
``build/so_block_power8`` and ``build/so_ingress_power8``). Both passed and
gave the figures of the Power section again, 119.25 mW for the block and
72.71 mW for the ingress, with the same values in every group of
``scripts/power_groups.py``. The seven SLVT buffers change no figure at this
precision.

The flow's route check (``make mcr_block-route-check``) fails on the block::

    LISTED hold/FF    worst slack -2.2 ps at pbf_out[575] (final_hold.fast.rpt), pending as flow.mcr_block.hold/FF
    FAIL   hold/SS    worst slack -9.2 ps at pbf_out[575] (final_hold.slow.rpt), not listed as flow.mcr_block.hold/SS
    LISTED setup/SS   worst slack -15.1 ps at pbf_out[151] (final_timing.rpt), pending as flow.mcr_block.setup/SS

All three are the feedthrough, which the ECO leaves out of its repair, and the
same figures stand in the reports of the layout before the swap. Sign-off
meets the feedthrough on both. No feedthrough path is among its five worst
setup paths at SS (the fifth is +18.8 ps), and hold at SS is +17.3 ps on every
path. The pending rows of
the block still give block_39's figures (-1.0 ps and -0.5 ps), and no row
lists hold at SS, so CI's route check fails on this layout until the rows are
brought up to date. The ingress's route check passes with its three rows
listed.

The top on the gated partitions
-------------------------------

``make top-final`` rebuilt the top from synthesis on the two final partition
layouts above (their LEF, Liberty views and GDS), with the Makefile's own
thread count (4), as run top_80. Every stage ran in 5 min 8 s (clock tree
21 s, detailed route 2 min 30 s, last repair 29 s, GDS 70 s). Top_81 is
top_80 with the change below, from its detailed route on, in 4 min 15 s.

Top_80 missed setup at SS by 32.0 ps in the flow's final report and by
32.7 ps on 55 endpoints at sign-off. The worst paths in the flow's report are
the bridge's answer from block 3, block 3's credit return into
``u_cr_station`` and ``u_pb_stage2`` into ``pb_out``. From
``final_setup.rpt``::

                      460.2  460.2   clock network delay (propagated)
     1   23.0  109.7  467.9  928.1 v u_block3/cfg_rdata[13] (mcr_block)
     ...
                      614.0 1254.0   clock network delay (propagated)
                            1233.2   data required time
                             -32.0   slack (VIOLATED)

The same path had 104.5 ps of setup on top_79. The block's latency rose from
244.3 to 269.2 ps in its slow view (at a 20 ps slew), and the tree builder,
which meets each partition pin early by that latency, gave a deeper tree
(16 levels against 15, latency 309.9 to 651.7 ps against 268.9 to 551.3 ps).
After the balance on the routed trees the ends still lay within 34 ps of each
other, so the miss came from the last repair. Its cut of clock wires over 200 um found a 214 um trunk wire
from ``clkbuf_2_0_0_clk`` into the east half of the tree, which top_79's tree
did not have, and the buffer put in after the balance made that half later.
Each end's arrival (register mean or partition pin plus its view's latency,
as the balance counts it) at SS:

==============================  ==================  ===============
End                             after the balance   final (top_80)
==============================  ==================  ===============
``u_ingress``                   691.0 ps            679.5 ps
``u_block0``                    706.3 ps            691.1 ps
``u_block3``                    693.9 ps            729.1 ps
leaves of ``u_pb_stage2``       684 to 686 ps       720 to 746 ps
==============================  ==================  ===============

Block 3's end moved 35 ps later and the leaves of ``u_pb_stage2`` up to
60 ps later, while the west ends moved about 15 ps earlier. Against top_79,
``u_pb_stage2`` is clocked 55 ps later relative to the register from which
the output budget is counted.

The detailed route stage (``flow/top/detail_route.tcl``) now cuts the long
clock wires just before it balances the routed trees again, so the balance
counts the cut. The last repair found no more such wires in top_81. Its ends
lie from 682.0 to 726.7 ps, with blocks 2 and 3 at 707.1 and 709.3 ps.

Figures
~~~~~~~

Sign-off's figures come from
``signoff run signoff/mcr_top.toml -j 4 --only slack,clocks,electrical,routing,placement,macros,grid``
(``--out build/so_top_layout`` for top_80, ``build/so_top_layout81`` for
top_81), and top_79's from its whole run. Flat timing is ``make flat-timing``
and the spread ``make clock-spread``, each on the layout of its column.

================================  ===========  ===========  ===========
Figure                            top_79       top_80       top_81
================================  ===========  ===========  ===========
flow setup at SS (ps)             +5.6         -32.0        -3.1
flow hold (ps)                    +5.1         +5.2         -5.4
sign-off setup at SS (ps)         +7.7         -32.7        +0.6
sign-off hold at FF (ps)          +2.7         +1.1         +0.8
sign-off hold at SS (ps)          +17.7        +15.5        +1.1
sign-off port skew (ps)           29.3         27.3         18.5
sign-off clock latency (ps)       572.5        667.1        662.6
sign-off clock skew (ps)          42.6         44.8         36.6
flat setup at SS (ps)             +5.6         -30.0        -9.6
flat hold at FF (ps)              +4.2         +5.2         +0.7
clock spread SS / FF (ps)         41.3 / 27.4  81.6 / 80.8  59.3 / 60.9
top cells                         20,141       20,842       20,171
router markers                    0            0            0
================================  ===========  ===========  ===========

Sign-off passed all seven groups on top_81::

    PASS  slack        36 of 36 items passed, 241 s
    PASS  routing      6 of 6 items passed, 623 s
    figures: ... setup_slack_ns=0.000626 hold_slack_ns=0.000809

Its worst setup is ``pb_in[151]`` into ``u_pb_stage1`` (+0.6 ps) and its
worst hold ``pb_in[30]`` into ``u_pb_stage1`` at FF (+0.8 ps). On top_80
sign-off failed slack alone::

    fail setup/func/SS: -0.032666 ns (at least 0), u_block3/cfg_rdata[13] to u_axi_bridge.u_core.answer_rdata[13]$_DFFE_PP_/D; 55 of 7838 endpoints miss, by 0.4914 ns in all

The top's latency stays about 90 ps above top_79's, since the tree builder
meets the later partition pins at the cost of the top's own registers.
Every input budget loses about a tenth of that latency to the 5% derates, and
the first passing-bus segment has the least margin, so it now binds.

The passing bus inputs
~~~~~~~~~~~~~~~~~~~~~~

Every failing endpoint of flat timing on top_81 is a ``u_pb_stage1``
register, and the failing bits share their clock leaves. After the balance on
the routed trees the leaves of ``u_pb_stage1`` end from 693 to 725 ps at SS,
as the balance counts them, in four groups (flow's report on top_81):

==========================  ==========  ============  ====================
Leaves                      End (ps)    Worst bits    Flow's worst slack
==========================  ==========  ============  ====================
27 to 31 and 33             693 to 694  151, 16, 74   setup -3.1 to +3.4
47 and 52                   699         553           setup +3.7
35 to 46                    704 to 709  300           setup +32.3
23 to 26, 32, 34, 48 to 51  717 to 725  492, 30       hold -5.4 and +4.5
==========================  ==========  ============  ====================

Setup is short on the early leaves and hold on the late ones, so the spread
of the stage's own leaves sets both ends of the window. The top's part of
each path is only the port buffer, already an SLVT BUFx6f, and a 5.4 fF net
from the block's feedthrough pin to the register, 33 um away. The rest of the
42.3 fF that the block's feedthrough buffer drives, with a 206 ps slew at the
register, lies inside the block, so a repeater at the top cannot mend it. The
same spread stood after the detailed route stage, before the last repair.

Two changes to the detailed route stage were tried, each rebuilt from the
clock tree database of top_81 with ``make top-final`` at the Makefile's
thread count:

- top_82: a second round of the balance on the routed trees, on the
  extracted wires of the first. It added 94 stages to the 151 of the first
  round. The ends went from 717.6 to 746.8 ps, every end later, so the
  latency rose again.
- top_83: each leaf of ``u_pb_stage1`` that ends a full step (20 ps) or more
  before the latest leaf of the stage gets one stage for each such step,
  read on the extracted routes after the balance. That put one stage on
  each of the nine leaves at 693 to 705 ps and left the other 29 leaves and
  every other end as they were. A leaf counts to the stage by its first
  register, so leaf 53 (694 ps), which clocks bits 556 and 574 beside
  station registers, got no stage.

=================================  ===========  ===========  ===========
Figure                             top_81       top_82       top_83
=================================  ===========  ===========  ===========
flow setup at SS (ps)              -3.1         -10.7        +1.7
flow hold (ps)                     -5.4         +5.1         +5.1
flat setup at SS (ps)              -9.6         -36.9        -4.4
flat failing endpoints             26           478          21
flat hold at SS (ps)               +6.3         +1.7         +18.2
flat hold at FF (ps)               +0.7         +5.2         +0.9
flat mean clk arrival at SS (ps)   669.9        706.9        669.8
sign-off setup at SS (ps)          +0.6         not run      +0.4
sign-off hold at SS (ps)           +1.1         not run      +15.0
sign-off hold at FF (ps)           +0.8         not run      +1.5
sign-off clock latency (ps)        662.6        not run      664.2
sign-off clock skew (ps)           36.6         not run      43.3
sign-off port skew (ps)            18.5         not run      23.5
top cells                          20,171       21,459       20,208
router markers                     0            0            0
=================================  ===========  ===========  ===========

Flat figures are from ``make flat-timing FLAT_DIR=build/flat_top81`` (and
``flat_top82``, ``flat_top83``), the flow's from ``final_figures.txt`` and its
reports, and sign-off's from
``signoff run signoff/mcr_top.toml -j 4 --only slack,clocks,electrical``
(``--out build/so_top_layout83``). Top_82 was judged by the flow and flat
timing alone and then dropped, since both got worse. The flow's detailed
route stage keeps the change of top_83.

On top_83 sign-off passed::

    PASS  slack        36 of 36 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 361 s
    figures: period_ns=0.64 setup_slack_ns=0.000412 hold_slack_ns=0.001491

Sign-off's worst setup is now ``axi_rst_n`` into
``u_axi_bridge.u_core.reset_n`` at +0.4 ps, a path that the change does not
touch (+0.9 ps on top_81), and then ``pb_in[488]`` at +3.1 ps. Its worst hold
is ``pb_in[30]`` at FF (+1.5 ps).

Flat timing still misses setup at SS by 4.4 ps on 21 endpoints. The worst is
``pb_in[488]`` on a late leaf, behind a hold cell at the port (HB3xp67,
42.1 ps), from flat timing's ``func.SS/setup.rpt``::

                      715.7  715.7   clock network delay (propagated)
                      320.0 1035.7 ^ input external delay
     1    0.4   18.6   42.1 1080.2 ^ hold24638/Y (HB3xp67_ASAP7_75t_L)
     1   39.7   79.9   42.3 1180.8 ^ u_block0/_65428_/Y (BUFx6f_ASAP7_75t_SL)
               138.3   40.9 1221.7 ^ u_pb_stage1.data_out[488]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -4.4   slack (VIOLATED)

These bits need their hold cell at FF and lose setup at SS to the later
budget reference of flat timing (715.7 ps against the flow's 709.4 ps), so
the window on the late leaves is now the limit. Flat hold at FF inside
block 3 is +3.1 ps (0.7 ps on top_81).

The top's clock tree
~~~~~~~~~~~~~~~~~~~~

The top's latency rose by about 90 ps, far more than the block's 24.8 ps.
The tree builder was run again on the global route database of top_83 in a
session outside the flow, and every end was read before the balance (the
register mean of each leaf, or the partition pin plus its view's latency,
at SS on placement estimates). Two trunk wires of the tree had no buffer.
From ``clkbuf_2_0_0_clk`` at x = 320 um a 213 um wire took the clock to the
east half (118 ps for that one stage), and from ``clkbuf_6_0__f_clk`` at
x = 144 um a 220 um wire took it back east to the west half's register
leaves (127 ps, and the builder's own warning of a 202 ps slew).
Blocks 2 and 3 sat behind the first wire, so their ends came 50 ps after
block 0's, and the top's leaves were built later still to meet them. Both
balance rounds then raised every end to the latest one:

=============================  ==================  ==================  ==================
Before the balance             top_79              top_83              top_84
=============================  ==================  ==================  ==================
tree levels                    15                  16                  17
partition pins (ps)            282.4 to 312.3      325.4 to 377.1      270.9 to 341.6
partition ends (ps)            525.0 to 557.1      592.2 to 643.8      540.7 to 579.9
top register leaves (ps)       555.6 to 578.7      650.9 to 683.8      570.2 to 581.1
balance stages, two rounds     91 and 102          143 and 179         15 and 108
ends after the balance (ps)    590.3 to 618.1      712.1 to 737.2      591.8 to 606.6
=============================  ==================  ==================  ==================

The clock tree stage now gives the builder ``-distance_between_buffers 80``.
In the same sessions 150 and 120 um left both wires as they were, while
100 um gave ends of 583.0 to 603.9 ps after 312 balance stages, against
123 at 80 um. Top_84 is top_83 rebuilt from its clock tree on with that
setting (``make top-final``, 4 min 16 s). Its balance on the routed trees
put 121 stages on ends from 564.6 to 617.8 ps, and 23 late stages went on
the early leaves of ``u_pb_stage1`` (9 on top_83). The clock tree stage's
hold repair inserted 1,328 buffers (3,027 on top_83).

Flat timing passes at both corners on top_84. The first passing-bus segment
gains 14 ps, almost all from the budget reference, which lies 108 ps
earlier (flat ``func.SS`` report of ``pb_in[253]``)::

                      607.9  607.9   clock network delay (propagated)
                      320.0  927.9 ^ input external delay
     ...
                      539.0 1179.0   clock network delay (propagated)
                                9.6   slack (MET)

Sign-off failed the electrical group on three pins of one ``scan_en``
net::

    PASS  slack        36 of 36 items passed, 181 s
    FAIL  electrical   11 of 13 items passed, 181 s
            fail slew/func/SS: 3 pins over; worst load_slew12707/A 0.3262 ns (at most 0.32), load_slew12706/A 0.3261 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 326 s

The net (``net19740``) is driven by a BUFx8 that the last repair's first
step put on the scan enable tree and runs 199 um to 35 loads. The router's
timer reads 321.7 ps at its far loads on the final parasitics. The flow's
final report shows none of it, since it holds ``scan_en`` at 0, and the
scan enable step read the net only on its own estimate before the net was
routed.

The last repair's scan enable step now runs a second round on the extracted
routes of the first, and the nets that it changes are routed again before
the rest of the repair. Top_85 is top_84 rebuilt from its last repair on
(``make top-final``, 2 min 15 s). The second round changed 21 nets. On
``net19740`` the router's timer reads 307.8 ps (321.7 ps on top_84) and
sign-off 309.0 ps (326.2 ps).

=================================  ===========  ===========  ===========
Figure                             top_83       top_84       top_85
=================================  ===========  ===========  ===========
flow setup at SS (ps)              +1.7         +6.5         +6.1
flow hold (ps)                     +5.1         +5.1         +5.1
flat setup at SS (ps)              -4.4         +4.6         +3.0
flat failing endpoints             21           0            0
flat ``pb_in`` setup at SS (ps)    -4.4         +9.6         +8.2
flat hold at SS (ps)               +18.2        +9.3         +7.7
flat hold at FF (ps)               +0.9         +5.1         +5.1
flat mean clk arrival at SS (ps)   669.8        569.7        569.6
sign-off setup at SS (ps)          +0.4         +5.7         +1.7
sign-off hold at SS (ps)           +15.0        +3.8         +3.6
sign-off hold at FF (ps)           +1.5         +4.5         +4.5
sign-off worst slew (ps)           under 320    326.2        309.0
sign-off clock latency (ps)        664.2        573.3        573.3
sign-off clock skew (ps)           43.3         28.9         28.6
sign-off port skew (ps)            23.5         15.1         14.9
top cells                          20,208       18,053       18,062
router markers                     0            0            0
=================================  ===========  ===========  ===========

Flat figures are from ``make flat-timing FLAT_DIR=build/flat_top84`` (and
``flat_top85``), the flow's from ``final_figures.txt`` and its reports, and
sign-off's from
``signoff run signoff/mcr_top.toml -j 4 --only slack,clocks,electrical``
(``--out build/so_top_layout84`` and ``build/so_top_layout85``).

On top_85 sign-off passed the three groups::

    PASS  slack        36 of 36 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 328 s
    figures: period_ns=0.64 setup_slack_ns=0.001713 hold_slack_ns=0.003573

Its worst setup is ``u_pb_stage1`` into ``u_pb_stage2`` at bit 244
(+1.7 ps, and +5.7 ps on top_84). Sign-off times that path through the
feedthroughs of blocks 1 and 2 by their Liberty views, while flat timing
reads the segment at +15.3 ps. Its worst hold is ``axi_rst_n`` into
``u_axi_bridge.u_core.reset_n`` at SS (+3.6 ps).

Flat timing's worst setup on top_85 is now the egress output
``eg1_data[229]`` from block 1 (+3.0 ps), then the distribution bus into
block 3 (+6.0 ps), and the first passing-bus segment has +8.2 ps. Its worst
hold at FF is +5.1 ps, and inside blocks 2 and 3 it rose from 2.6 and
3.1 ps to 10.8 ps.

The block's latency
~~~~~~~~~~~~~~~~~~~

The block's clock tree was read at its clock tree stage (``8_cts.odb``, SS,
placement estimates) in block_39 and in the gated block. The depth is six
stages in both. In block_39 each macro clock pin was a sink on a BUFx12 leaf
of its own. In the gated block the 37 gates hang on six of the fourth-level
buffers, 4 to 10 gates on each, at 211 to 217 ps, beside the buffers that
feed the register leaves, and the builder put a BUFx12 behind each gate to
drive its macro pin.

=====================================  ===============  ===============
Block tree at its clock tree stage     block_39         gated block
=====================================  ===============  ===============
clock buffers                          433              488
leaf buffers                           378              419
mean loads on a leaf net               26.8             24.4
tree latency (builder's report, ps)    244.0 to 262.1   271.7 to 288.5
register mean (ps)                     264.1            288.0
macro clock pins, mean (ps)            267.1            282.2
clock gate before its last register    42.1 ps          80.4 ps
=====================================  ===============  ===============

Along a register path of median arrival the rise lies in the trunk, where
each of the four stages down to the fourth level is 6 to 10 ps slower (the
root's output 35.2 to 41.2 ps, then 49.0, 46.6 and 45.9 to 55.9, 54.5 and
55.2 ps). The first trunk wire is also longer, 95 um from the root against
65 um. This points to the gate clock pins beside the macros pulling the
upper tree apart, which has not been proven. A block whose gate
clock pins are taken off before the tree and hung on leaves of the built
tree, as its macro pins were in block_39, may win this back. It was not
tried, because a block rebuild and its seven sign-off groups do not fit in
this round.

Not met or not run
~~~~~~~~~~~~~~~~~~

- The block's clock latency stays 24.8 ps above block_39's. The cause was
  read off the clock tree stage only, and no block was rebuilt.
- Sign-off's power check on the top (top_85) read its own cells only, since
  the partitions' runs beside it were not whole runs (The unit, above).
- No other check was run on top_80 to top_85, and none at all on top_82.
  The route check, clock spread, routing, placement, macros and grid were
  not run on top_83, top_84 or top_85. Each change was judged on one
  layout.
- The repair of the scan enable tree still leaves one driver over its
  260 ps aim (a warning of the second round), and ``net19740`` keeps 11 ps
  under the 320 ps limit at sign-off.

Not run or not met
------------------

- The block's route check fails on the feedthrough's hold at SS (-9.2 ps in
  the flow's report), which no pending row lists, and its two listed rows
  still give block_39's figures. Hold at FF on the distribution bus inputs is
  +0.1 ps in sign-off, so the next change on these inputs has no hold to
  spare. The swapped inputs keep 5.2 to 6.4 ps of hold at FF in the flow,
  under its 8 ps hold margin but above the 2 ps guard of the swap.
- No whole sign-off run was made at any level. The top's figures on the
  gated partitions are those of the section above.
  Coverage, gate-level simulation, equivalence, ``rtl``, structure,
  crossings, antenna, IR, DRC and LVS were not run on the new layouts, nor
  mutants at the ingress and the top. The project's scan flush and
  four-state reset simulation were not run either.
- The unit's figure is the sum of the three levels' power runs, not one
  whole run of the top.
- The specification and integration notes do not yet describe the macro
  clock gates, and their SRAM power figures (per instance, the IR basis) still
  give the ungated values.
