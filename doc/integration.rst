=================================
Ofenpass-MCR integration notes
=================================

The unit is placed twice in the fabric element chip, each instance between the
fabric receive block to its west and the unicast switch core to its east. Its
outline is 670 by 225 um, derived in the specification from the cell
estimates at the starting utilization, and it is fixed at RTL freeze. The
unit routes M1 to M7 and takes its supply on M8 and M9, whose grid the chip
provides as given below. Figures marked derived follow from the kit's data and
the specification's estimates. None is measured.

Edges and pin groups
====================

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Pin groups
     - Notes
   * - west
     - ``mci_data``, ``mci_side``, ``mci_valid``, ``mci_ready``, ``pb_in``
     - facing the fabric receive block. ``pb_in`` lies at the heights of the
       partitions' feedthrough pins, on M4 and M6.
   * - east
     - ``pb_out``
     - facing the unicast switch core, at the same heights as ``pb_in``
   * - south
     - ``eg0_*`` to ``eg3_*``, each with its ``egN_link_ready``
     - in the link adapters' order, west to east, each group under its
       block (x = 74 to 213, 225 to 364, 376 to 515 and 527 to 666 um)
   * - north
     - AXI4-Lite, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - the scan pins of each partition lie above that partition

Each top-level port has a buffer in a 4 um strip inside the west, south and
east edges, or in the 5 um north strip. Input budgets assume a driver no
weaker than ``BUFx2_ASAP7_75t_L`` and output budgets a load of at most 4 fF.
The chip must meet the port budgets of the interface specification from its
side of each pin.

Link adapters
=============

Unit link 32N + l is link l of egress port N. An adapter raises
``egN_link_ready[l]`` only while it can take at least three more whole cells,
because up to three cells start on the link from the cycle in which the ready
is low. It discards a copy whose beat 3 has both start and end of cell set (the
bad-cell mark), and a copy cut off without its beat 3 by ``rst_n``.

Clocks
======

``clk`` runs at 1.5625 GHz (640 ps) and ``axi_clk`` at 781.25 MHz (1,280 ps).
Both come from the chip's clock generator with their rising edges aligned, so
every second ``clk`` edge falls on an ``axi_clk`` edge. The unit times paths
between them as synchronous single-cycle paths, so the chip must keep the two
clocks from one source with their edges aligned at the unit's pins, within the
unit's skew target of 120 ps. In ``shift`` both clock pins run at 10 ns.

The chip's clock tree must balance the unit's pins against the unit's own
insertion delay. In the whole sign-off run on top_41 the mean arrival at the
top's registers is:

===========  =========  =========  =========
Clock        SS         TT         FF
===========  =========  =========  =========
``clk``      731 ps     557 ps     456 ps
``axi_clk``  686 ps     505 ps     396 ps
===========  =========  =========  =========

Of ``clk``'s latency at SS, about 251 ps lie inside each block and 214 ps
inside the ingress (their timing views). The 5% derate on the part of both
clock paths that a crossing does not share costs 51 ps on block 3's outputs
into the bridge in top_41. A structure from the unit's centre can bring that
to about 40 ps, since the partitions' own trees and some 200 ps of branch to
the farthest pins stay unshared (run record Top clock through the
hierarchy). The
unit's tree has not been rebuilt to that target.

Resets
======

``rst_n`` (``clk``) and ``axi_rst_n`` (``axi_clk``) are active low and
synchronous, each with a 320 ps input budget. Each may be asserted alone or
with the other.

===============  ====================  ===========================================
Reset            Minimum length        Resets
===============  ====================  ===========================================
``rst_n``        16 ``clk`` cycles     every partition and the top's stations
``axi_rst_n``    8 ``axi_clk`` cycles  the AXI bridge
===============  ====================  ===========================================

The tables are not reset, so after power-up software writes every group and
subset entry that traffic can reach before it sends traffic. The cycle counts
at which each level enters and leaves reset, and the behaviour of every port
meanwhile, are in the interface specification.

Passing bus
===========

The chip's 576-bit unicast passing bus enters at ``pb_in`` on the west edge
and leaves at ``pb_out`` on the east edge exactly two ``clk`` cycles later.
These are the two pipeline flops that the bus owner's specification fixes for
this unit, ``u_pb_stage1`` in the channel between blocks 0 and 1 and
``u_pb_stage2`` in the channel between blocks 2 and 3. Both are instances in
the unit's top, and they have no reset. The unit takes 320 ps of each cycle at
both ports, so the chip has 320 ps on each side, less its setup,
clock-to-output and uncertainty.

Power
=====

The static IR-drop limit of 2.5% per rail is divided as 0.5% inside each
partition and 2.0% (12.6 mV at 0.63 V) in the unit's top, which includes its
M8 and M9 grid and therefore the runs from the bumps. The chip provides the
bumps and the M8 and M9 straps below.

Derivation
----------

The highest power density is the ingress's SRAM power, 2.9 W/mm2, or a current
density j of 4.6 uA/um2 at 0.63 V. Straps on M8 and M9 are at most 2.0 um wide
(the layers' maximum width), and straps 1.0 um wide or more need 1.0 um of
space along a long parallel run. A rail whose 2.0 um straps alternate with the
other rail's at a 6.0 um pair pitch covers one third of each layer. The kit
gives no resistance for M8 and M9, so the derivation takes the M7 sheet
resistance from the kit's RC table (12.5 ohm/um at 32 nm, 0.40 ohm/sq), which
gives an effective sheet resistance Rs of 1.2 ohm/sq for each rail in each
direction. This is an assumption, and the drops scale with it.

A rail fed at bumps on a square pitch P, each landing on an M9 pad of radius a
(5 um), has its largest drop midway between bumps. A drop inside the
partitions, which take their supply from M7 straps on their M6 pins, is part
of their own 0.5% and not of this figure. For a uniform load that drop is

    dV = j Rs P^2 / (2 pi) x (ln(P / (a sqrt(pi))) - 1/2)

===========  ===============  ======================
Pitch P      dV (derived)     Share of 12.6 mV
===========  ===============  ======================
60 um        4.5 mV           35%
80 um        9.6 mV           76%
88 um        12.2 mV          97%
100 um       16.9 mV          134%
===========  ===============  ======================

SRAM power alone therefore allows a pitch up to about 88 um. Logic and clock
power were not known until the workload's activity gave them, and the first
plan took 60 um, which covers up to 2.8 times the SRAM figure (about
8 W/mm2). The whole sign-off runs put the unit at 1.18 W, and the blocks at
about 10 W/mm2, where the formula gives 15.5 mV at 60 um and 9.4 mV at
50 um. The project's own IR check, which feeds each partition at the
crossings of the top's M7 straps with its M6 pins, read on run top_41:

===========  ==========  ==========
Pitch P      VDD         VSS
===========  ==========  ==========
60 um        3.24%       2.49%
48 um        2.01%       2.04%
45 um        2.02%       1.95%
40 um        1.82%       1.79%
===========  ==========  ==========

The requirement is therefore 40 um, the largest pitch tried at which both
rails pass. There the worst node is no longer between bumps but in the
channel between blocks 0 and 1, at the passing-bus flops of ``u_pb_stage1``,
which draw from the top's own rails.

Requirement on the chip
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Requirement (derived)
   * - bump pitch, each rail
     - 40 um square, VDD and VSS offset from each other by 20 um in both
       directions, VDD's first row and column 20 um from the outline's
       south-west corner. That is 102 VDD and 108 VSS bumps on the unit.
   * - current per bump
     - about 17 mA at the unit's 1.18 W
   * - M8 straps
     - 2.0 um wide, VDD and VSS alternating at a 6.0 um pair pitch, running
       east-west over the whole outline
   * - M9 straps
     - 2.0 um wide, VDD and VSS alternating at a 6.0 um pair pitch, running
       north-south over the whole outline. Each bump is joined to the M9
       straps of its rail over at least 10 by 10 um, the landing that the
       derivation takes as a pad of radius 5 um.
   * - unit supply current
     - 1.7 A on each rail at the workload's 1.18 W (0.43 A of it from SRAM
       power)

The unit's sign-off feeds each rail at these bump positions on M9, not
over all its straps, so the figure it reports holds only when the chip keeps
them.

With the top's cells alone, the top dropped 1.63% on VDD and 1.80% on VSS
on the 60 um pitch (run top_31). The whole sign-off run on run top_36 adds each
partition's power from its whole run, 1.18 W for the unit, and reads
9.35% and 10.39% at the blocks' supply pins. That check draws each
partition's current at one node on each of its M6 supply pins, at the
partition's centre line, and two thirds to three quarters of those figures
lie in the partition's M6 pins between the nearest M7 strap and that node
(run record Top IR drop by segment). The rest, 9 to 26 mV (1.3% to 3.7%), was
the top's share from the M7 straps to the bumps on the 60 um pitch. With each
partition's power spread over its crossings instead, the project's IR check
reads 1.82% on VDD and 1.79% on VSS at the 40 um pitch (``make
top-ir-standin``, run record Top IR drop with the partitions fed at their
crossings). On run top_71, with the partitions of block_39 and ingress_21 and
1.16 W for the unit, the same check read 1.33% on VDD and 1.37% on VSS. On
run top_79, with the planned repeaters of the spine, the partitions of
block_39 and ingress_22 and 1.17 W for the unit, it reads 1.61% on VDD and
1.89% on VSS, worst at the flops and clock stages of ``u_pb_stage2`` in the
channel between blocks 2 and 3 (run record Top: planned repeaters on the
spine and the bridge at mid-spine).

Scan
====

Twenty chains run between ``scan_in[19:0]`` and ``scan_out[19:0]``: bits 1:0
in the top (bit 0 on ``clk``, bit 1 on ``axi_clk``), bits 3:2 in the ingress
and four bits for each block from bit 4 upward. In ``shift``, ``scan_en`` is 1
and both clocks run at 10 ns. Scan ports have 3 ns in ``shift`` and 64 ps in
``func``, where ``scan_en`` must be held at 0.

Hand-off views
==============

``make handoff`` builds every level from a clean checkout, the partitions
before the top, and copies each view into ``build/handoff/``. A file there is
named after its level, and after its corner or mode where there are several
(``lib/mcr_block.slow.lib``, ``sdc/mcr_top.shift.sdc``). The manifest
``build/handoff/manifest.txt`` lists every file with its source, its size, the
time its source was written and its SHA-256. It is written by
``scripts/handoff_manifest.py``, which fails when a copy is missing, differs
from its source or names another level, and when the folder holds a file that
the manifest does not list. ``make handoff LEVEL=L`` builds the views of
partition ``L`` alone, in a separate build folder.

The last column names the make target of the layout or timing run that each
view comes from.

.. list-table::
   :header-rows: 1
   :widths: 14 17 22 33 14

   * - View
     - Built by
     - Comes from
     - Rests on
     - Run
   * - GDS of the unit
     - ``make top-gds``
     - ``build/mcr_top/final.gds``
     - the top's routed DEF with the kit's cell layouts, and the GDS of each
       partition merged at all five instances
     - ``top-finish``
   * - GDS of each partition
     - ``make gds LEVEL=L``
     - ``build/L/final.gds``
     - the partition's routed DEF with the kit's cell layouts. The SRAM
       macros are empty cells, because the kit has no layout for them.
     - ``mcr_ingress-finish``, ``mcr_block-finish``
   * - LEF abstract of each partition
     - ``make handoff LEVEL=L``
     - ``build/L/L.lef``
     - the pins and obstructions of the finished database, which routes M1
       to M6
     - ``mcr_ingress-finish``, ``mcr_block-finish``
   * - Liberty of each partition at slow, typical and fast
     - ``make timing_views LEVEL=L``
     - ``build/L/L.CORNER.lib``
     - the finished database and its extracted parasitics, one corner a
       session, with the functional constraints less the port drivers. Arcs
       through an SRAM use its typical-only model at every corner and are
       estimates. The views carry no power data.
     - ``mcr_ingress-finish``, ``mcr_block-finish``
   * - netlist of each level
     - ``make finish LEVEL=L``, ``make top-finish``
     - ``build/L/final.v``, ``build/mcr_top/final.v``
     - the finished database, fill and tap cells included. The top's netlist
       instantiates the partitions by module name.
     - ``mcr_ingress-finish``, ``mcr_block-finish``, ``top-finish``
   * - SPEF of each level at slow, typical and fast
     - ``make finish LEVEL=L``, ``make top-finish``
     - ``build/L/final.spef``, ``build/mcr_top/final.spef``
     - extraction of the level's own nets with the kit's RC rules
     - ``mcr_ingress-finish``, ``mcr_block-finish``, ``top-finish``
   * - SDC of each level for ``func`` and ``shift``
     - none, written by hand
     - ``constraints/L.MODE.sdc``
     - the budgets of the interface specification and the partition port
       budgets. Each file sources the sign-off command's
       ``sdc.tcl``, which sets every budget from the mean clock arrival at the
       level's registers, so a tool that reads the files needs it too.
     - none
   * - final timing reports of each level
     - ``make finish LEVEL=L``, ``make top-finish``
     - ``build/L/final_timing.rpt`` and ``final_hold.*.rpt``, and
       ``build/mcr_top/final_setup.rpt``, ``final_hold_*.rpt`` and
       ``final_skew.rpt``
     - the finishing session's extraction, setup at SS and hold at SS and
       FF. Sign-off times the same layouts again with a separate extraction.
     - ``mcr_ingress-finish``, ``mcr_block-finish``, ``top-finish``
   * - flat timing summary
     - ``make flat-timing``
     - ``build/flat/summary.txt``
     - the routed netlists and SPEF of every level in one session for each
       mode and corner. It goes in only where it is newer than every level's
       routed netlist and SPEF, and the manifest says why it is left out.
     - ``flat-timing``
   * - partition port budgets
     - none, written by hand
     - ``doc/budgets.rst``
     - the bus plan and the interface specification
     - none
   * - bus plan
     - ``make bus-plan``
     - ``doc/bus_plan.rst``
     - the routed layouts and the flat sessions at SS and FF
     - ``bus-plan``

The kit's RC rules describe one corner, so each level is extracted once, and
its three SPEF files are copies of that one extraction under each corner's
name. The manifest shows the same SHA-256 for all three. The timing corners
differ only in their cell libraries.

The SRAM macros have a typical Liberty model only. Every timing figure that
passes through an SRAM at the slow or fast corner, in the Liberty views and in
the reports, is therefore an estimate. So is every power figure that uses the
SRAMs' power, which is taken as 5 mW per 256x64, 3 mW per 128x64 and 2 mW per
64x64.
