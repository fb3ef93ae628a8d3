Port budgets
============

Every port of the unit and of its partitions is timed against ``clk``
(640 ps), except the AXI4-Lite ports and ``axi_rst_n``, which are timed
against ``axi_clk`` (1,280 ps). A budget is the delay outside the level,
counted from the mean clock arrival at the level's registers, so the
insertion delay of each level's tree cancels. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs see 4 fF at every level.

The constraints are in ``constraints/NAME.MODE.sdc`` for the levels
``mcr_top``, ``mcr_ingress`` and ``mcr_block`` and the modes ``func`` and
``shift``. Every ``-min`` delay is 0.

Unit top
--------

The top's budgets are set by the specification and are used as given.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``mci_*``
     - ``clk``
     - 288
     - 288
   * - ``pb_in``, ``pb_out``
     - ``clk``
     - 320
     - 320
   * - ``egN_*``
     - ``clk``
     - 256
     - 256
   * - ``s_axi_*``
     - ``axi_clk``
     - 512
     - 512
   * - ``rst_n``
     - ``clk``
     - 320
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 320
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, bit 1 ``axi_clk``
     - 64
     - 64

Scan ports carry no function in ``func``, and each chain ends on a
register next to its scan-out pin, so 64 ps is enough for the short
wire to the north edge. Bit 1 of ``scan_in`` and ``scan_out`` belongs to
the top's ``axi_clk`` chain.

Derivation for the partitions
-----------------------------

Every partition port except the passing-bus feedthrough has a register
next to it. Its budget is the delay of the path outside the partition
plus half of the margin that the segment leaves, rounded down to a
multiple of 32 ps (5% of the period). The other half of the margin stays
inside the partition. The estimates use these figures at SS:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - usable period (640 ps less 19 ps setup uncertainty)
     - 621 ps
   * - clock-to-output of a port or station register
     - 70 ps
   * - setup of a port or station register
     - 30 ps
   * - buffered M6 wire (BUFx4 to BUFx12f)
     - 0.6 ps/um
   * - port buffer in the top's port strip
     - 20 ps
   * - late derate on cells and nets
     - 1.05
   * - wire from a partition pin to its port register
     - 10 um

For an input the outside path is the driving register's clock-to-output
and the wire, and the inside path is the wire to the pin register and its
setup. For an output it is the other way round. Segment lengths come from
the bus plan. The stations ``u_db_station`` and ``u_cr_station`` and the
top's reset stage lie together in the spine above the channel between
blocks 0 and 1, so the reset reaches each partition over the same length as
the distribution bus. The AXI bridge stands above the channel between blocks
1 and 2, about 270 um from block 3's configuration pins and 310 um from the
ingress's, so the configuration bus reaches every partition over no more
than the distribution bus's 450 um, and the block budgets below, derived for
that length, cover it.

For example, the distribution bus reaches block 3 over 450 um. Outside,
(70 + 450 x 0.6) x 1.05 = 357 ps. Inside, (30 + 6) x 1.05 = 38 ps. The
margin is 621 - 357 - 38 = 226 ps, and 357 + 113 = 470 ps is rounded down
to 448 ps.

Block partition
---------------

The worst placed copy sets each budget. That is block 3, farthest from the
spine's west end, for the spine groups.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Input delay (ps)
     - Output delay (ps)
     - Derivation
   * - ``db_*``, ``rst_n``
     - 448
     -
     - 450 um from the spine's stations, outside 357 ps, margin 226 ps
   * - ``cfg_*`` in
     - 448
     -
     - as ``db_*``, from the AXI bridge
   * - ``cr_return``, ``cfg_*`` out
     -
     - 416
     - 430 um to ``u_cr_station`` and the bridge, outside 302 ps, margin 239 ps
   * - ``egr_link_ready``
     - 416
     -
     - 256 ps top budget, port buffer and 5 um, outside 280 ps, margin 303 ps
   * - ``egr_*`` out
     -
     - 384
     - as ``egr_link_ready``, margin 261 ps
   * - ``scan_*``
     - 320
     - 320
     - 64 ps top budget, port buffer and 50 um across the spine, outside 116 ps
   * - ``pbf_in``, ``pbf_out``
     - 248
     - 248
     - feedthrough, 125 ps inside (see below)

Ingress partition
-----------------

.. list-table::
   :header-rows: 1

   * - Pin group
     - Input delay (ps)
     - Output delay (ps)
     - Derivation
   * - ``mci_*``
     - 416
     - 416
     - 288 ps top budget, port buffer and 5 um, outside 312 ps, margin 271 ps in and 229 ps out
   * - ``db_*``
     -
     - 320
     - 160 um to ``u_db_station``, outside 132 ps, margin 409 ps
   * - ``cr_return``, ``rst_n``
     - 352
     -
     - about 160 um from the spine's stations, outside 174 ps, margin 409 ps
   * - ``cfg_*`` in
     - 352
     -
     - about 310 um from the bridge, outside (70 + 310 x 0.6) x 1.05 = 269 ps,
       within the budget
   * - ``cfg_*`` out
     -
     - 320
     - about 310 um to the bridge, outside (310 x 0.6 + 30) x 1.05 = 227 ps,
       within the budget
   * - ``scan_*``
     - 320
     - 288
     - 64 ps top budget, port buffer and 5 um, outside 88 ps
   * - ``pbf_in``, ``pbf_out``
     - 280
     - 280
     - feedthrough, 61 ps inside (see below)

Passing-bus feedthrough
-----------------------

``pbf_in`` drives ``pbf_out`` through each partition with no register, so
only the sum of its input and output delay matters. The sum leaves the
partition 621 ps less both delays for its wire. The binding segment is
the first one, from ``pb_in`` through the ingress and block 0 to
``u_pb_stage1``. After the 320 ps input budget, the port buffer, the
channel and the stub into the stage register, its setup and the
uncertainty, 215 ps are left for both partitions. Their wire estimates are
58 um x 0.6 x 1.05 = 37 ps for the ingress and 139 um x 0.6 x 1.05 = 88 ps
for a block. Each partition gets its estimate and part of the remaining
90 ps, with equal input and output delays in steps of 8 ps. That gives
125 ps to a block and 61 ps to the ingress, and leaves the top 29 ps.

.. list-table::
   :header-rows: 1

   * - Segment
     - Ingress (ps)
     - Block (ps)
     - Top's part (ps)
     - Margin (ps)
   * - ``pb_in`` to ``u_pb_stage1``
     - 61
     - 125
     - 320 + 20 + 3 + 27 + 4 + 32 + 19 = 425
     - 29
   * - ``u_pb_stage1`` to ``u_pb_stage2``
     -
     - 2 x 125
     - 74 + 4 + 27 + 4 + 32 + 19 = 160
     - 230
   * - ``u_pb_stage2`` to ``pb_out``
     -
     - 125
     - 74 + 4 + 25 + 320 + 19 = 442
     - 73

The top's part counts the input or output budget, the port buffer, the
12 um channel with one buffer (27 ps), stubs of 6 um, the stage register's
clock-to-output or setup with derate, and the setup uncertainty. The
feedthrough is a wire with buffers in both partitions, so hold needs only
8 ps through it.

Scan shift
----------

In ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1. Every
port of every level has 3 ns in and out. A feedthrough then keeps 3.98 ns.
In ``func`` ``scan_en`` is held at 0 by case analysis, since the chains
never shift while the unit carries traffic.
