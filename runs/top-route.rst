=========================================
Top run: clock tree, routing and the GDS
=========================================

The top was taken from its global-routed placement through the clock tree,
detailed routing and fill to a GDS that holds all five partition instances
(``make top-final``). The partitions' routed timing views were read from the
clock tree on. Timing below is the flow's, at SS for setup and at SS and
FF for hold, on parasitics extracted from the routed layout and read back as
SPEF. Paths inside the partitions are timed by their Liberty views, not flat.

.. image:: top-route.png

Results
-------

=======  ===============================================  =======  ========  ==========  =========  =====
Run      Change                                           Cells    WNS (ps)  TNS (ps)    Hold (ps)  DRC
=======  ===============================================  =======  ========  ==========  =========  =====
top_7    axi_clk delay set on extracted wires, rounded    10,351*  -14.2     -49.9       8.6        0
top_8    the same, rounded up                             10,351*  11.1      0.0         8.6        0
top_9    partition views, hold repaired before routing             stopped   stopped     stopped    82
top_10   hold repaired after routing                               -164.6    -63,423.4   5.2        0
top_11   crosstalk cures off, placed with views                    overflow
top_12   placed without views                             22,382   -21.9     -80.6       5.0        0
top_13   setup repaired on extracted wires                23,309   -14.9     -14.9       5.0        0
top_14   setup repaired again after the hold cells        23,309   5.1       0.0         4.9        0
top_15   clock tree repeaters every 80 um                          overflow
top_16   clock tree repeaters every 100 um                19,361   -33.7     -516.1      3.5        0
top_17   clock tree repeaters every 120 um                19,539   -43.4     -2,548.0    5.2        0
=======  ===============================================  =======  ========  ==========  =========  =====

Runs top_7 and top_8 had no partition views, so the nets into and out of
the partitions were neither timed nor buffered (\* cell count of the
placement). DRC is the router's count at the end of detailed routing.
``top_14`` is the layout in ``build/mcr_top``. Its detailed route and finish
took 2 minutes 9 seconds at 2.6 GB.

Balance of axi_clk and clk
--------------------------

The two clocks are built as separate trees, and the 185 registers of
``axi_clk`` first ended about 300 ps before the 2,098 of ``clk``. The
single-cycle paths between them in the bridge then needed 2,594 hold buffers.
A chain of ``BUFx4`` cells at the root of ``axi_clk`` now delays it until its
mean arrival at the bridge matches that of ``clk``::

    axi_clk: 13 delay stages, mean arrival at the bridge 422.8 ps against 426.4 ps of clk

Once routed, the chain was off by 30 to 160 ps in either direction, because
the trees had been balanced on estimates. The chain is therefore set again
after routing, on extracted wires, and the changed nets are routed anew. In
``top_7`` the count was rounded, which left ``axi_clk`` 10 ps late, and the
paths from ``axi_clk`` into ``clk`` missed setup by 14 ps. From ``top_8`` on it
is rounded up::

    axi_clk: 84.9 ps after clk at the bridge, 21 stages of 26.3 ps, 4 to remove

Hold and the partition views
----------------------------

With the routed views of both partitions (``top_9``), hold repair on
global-route estimates added 5,152 buffers, mostly on scan paths, and the
router stalled at 82 violations. The estimates put the clock trees tens of
picoseconds away from what extraction gave. Hold is now repaired only after
detailed routing, on extracted wires, followed by an incremental route.

``top_10`` then routed clean but missed setup by 165 ps from
``u_db_station`` into block 3::

    load_slew7670/Y (BUFx3_ASAP7_75t_SL)    44.6   893.1
    ... sixteen buffers of 35 to 45 ps each ...
    u_block3/db_data[198] (mcr_block)              1210.4   data arrival time
    -164.6   slack (VIOLATED)

The repair had buffered every net over and into the partitions against
crosstalk, which no limit of this design asks for. That repair is turned off in
the router's settings in ``tools/``. In ``top_11`` the whole layout was also
placed with the partition views, which put 3,285 buffers on the partition nets
on placement estimates, crowded the spine and overflowed in global routing. The
top is therefore still placed without the partition views, and reads them from
the clock tree on.

``top_12`` missed by 22 ps from block 3 into the bridge and from the station
into block 3. Setup is now also repaired on extracted wires before the hold
repair (``top_13``) and once more after it (``top_14``), since the hold cells
on the crossings between the clocks had cost those paths 15 ps.

Clock arrivals
--------------

The tree meets each partition's clock pin early by about that partition's
latency. Arrivals of ``top_14`` at SS, with the partitions' latency from their
views (block 237 to 268 ps and ingress 187 to 226 ps at the pin's slew):

=================  ============  ==================
Registers          Arrival (ps)  Through partition
=================  ============  ==================
``u_db_station``   544 to 578
``u_cr_station``   562 to 563
``u_pb_stage1``    559 to 569
``u_pb_stage2``    627 to 636
bridge (clk)       544 to 578
bridge (axi_clk)   545 to 548
``u_ingress/clk``  356           542 to 582
``u_block0/clk``   314           551 to 582
``u_block1/clk``   276           513 to 544
``u_block2/clk``   274           510 to 541
``u_block3/clk``   307           544 to 575
=================  ============  ==================

The spread from 510 to 636 ps is about 126 ps, over the 120 ps target, and
``u_pb_stage2`` alone stands 60 ps later than the other top registers. Its
branch runs about 300 um east from the spine, and one stage of it takes
150 ps::

    70.55  288.62 ^ clkbuf_7_1_0_clk/Y (BUFx4_ASAP7_75t_L)
    26.82  315.44 ^ clkbuf_8_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
   150.83  466.27 ^ clkbuf_9_1_0_clk/Y (BUFx8_ASAP7_75t_L)

Runs top_15 to top_17 limited the distance between the tree's cells. At
80 um global routing overflowed on 13 gcell edges in the west port strip. At
100 um the top registers came within 26 ps of each other (590 to 616 ps), and
the spread through the hierarchy fell to about 83 ps, but the stations now
clocked 40 ps later missed setup into block 3 and back by up to 34 ps. Limits
of 160 and 200 um left the tree as it was. The limit was taken back, and
``top_14`` stands.

Sign-off
--------

The sign-off command was run with ``--only
slack,electrical,clocks,routing,placement,macros,grid`` on ``top_14``, in
11 minutes at 7.3 GB. Placement, electrical, grid, macros and routing passed,
and hold passed in every mode and corner (4.8 ps at the worst, at FF). The
command reads a mean ``clk`` latency of 561 ps, 104 ps of skew among the
top's registers and 28 ps of clock slew::

    fail setup/func/SS: -0.009912 ns, pb_in[36] to u_pb_stage1.data_out[36]$_DFF_P_/D; 1 of 7838 endpoints miss
    fail min_period/func/SS: -0.000323 ns, u_ingress/clk
    fail port_skew/func/SS/clk: 0.063655 ns (at most 0.032), u_pb_stage2.data_out[465]$_DFF_P_/CLK at 0.6246, mean 0.5609

The input budget of ``pb_in`` counts from the mean clock arrival, which the
late ``u_pb_stage2`` raises to 588 ps, so the first passing-bus segment lost
the 20 ps by which the flow, timing against its own mean, had met it. The
minimum period is a figure of the ingress's view. All three stand in
``signoff/pending``.

IR drop
-------

The power and IR checks of the sign-off command were run alone on
``top_14``, with the bumps of the integration notes as sources on M9. Power
is 35.6 mW, the top's cells with the partitions only as far as their
views state, so both figures are estimates::

    fail drop/VDD: 3.0621 % (at most 2), 21.4 mV at _09811_ (539.514, 63.45)
    fail drop/VSS: 3.7234 % (at most 2), 26.1 mV at _08688_ (220.347, 174.96)

The flow's M8 and M9 straps are 1.6 um wide on a 21.6 um pitch, where the
integration notes derive 2.0 um on a 6.0 um pair pitch. A run with that grid
placed and built its tree differently, and detailed routing left one short
on M7 between the ``scan_out[3]`` pin and a VDD strap at the north edge::

    violation type: Short
        srcs: net:scan_out[3] net:VDD
        bbox = (56.9600, 223.9890) - (56.9920, 224.0000) on Layer M7

There was no time to move the pin or the straps, so the grid was taken back.

Not checked
-----------

Flat timing across the levels and the remaining sign-off checks (DRC and
LVS of the merged GDS among them) were not run, nor a whole sign-off run.
The clock spread through the hierarchy above is worked out from the
views' latency tables, not measured flat. About 8,000 hold buffers stand on
scan and crossing paths, and their cost in area and power was not judged.
