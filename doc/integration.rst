=================================
Ofenpass-MCR integration notes
=================================

The unit is placed twice in the fabric element chip, each instance between the
fabric receive block to its west and the unicast switch core to its east. Its
outline is 681.4 by 224.1 um in the final layout (run top_79), against the
specification's estimate of 670 by 225 um. The unit routes M1 to M7 and takes its supply on M8 and M9, whose grid the chip
provides as given below. Figures marked derived follow from the kit's data and
the specification's estimates. A measured figure names the run that made it.
The final layouts of release 1.1 are runs block_39 of the block, ingress_22 of
the ingress and top_79 of the top.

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
       block (x = 105.2 to 158.1, 260.1 to 313.0, 415.1 to 468.0 and 570.0
       to 622.9 um in run top_79)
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
between them as synchronous single-cycle paths, which end in the AXI bridge.
In ``shift`` both clock pins run at 10 ns.

Insertion delay
---------------

Every port budget counts from the mean clock arrival at the top's own
registers. The constraints take as their reference the register nearest that
mean (``at_mean_arrival`` in the sign-off command's ``sdc.tcl``), and the mean
leaves out the partitions and the clock gates. The chip's tree must therefore
balance each clock pin against that mean. The mean over the registers on the
top's port paths alone is within 1.3 ps of it, and each of those registers
lies within 29.3 ps of it (the sign-off port skew item, at most 32 ps).

The insertion delay from each pin, midway between early and late arrival, in
the whole sign-off run on top_79:

===========  ======  =====================  ======================
Clock        Corner  Mean at all registers  Mean at port registers
===========  ======  =====================  ======================
``clk``      SS      572.5 ps               571.2 ps
``clk``      TT      432.8 ps               432.5 ps
``clk``      FF      351.6 ps               351.9 ps
``axi_clk``  SS      521.2 ps               521.2 ps
``axi_clk``  TT      384.8 ps               384.8 ps
``axi_clk``  FF      304.2 ps               304.2 ps
===========  ======  =====================  ======================

The first column is the run's ``clock_arrival`` figure, over 2,093 ``clk``
and 185 ``axi_clk`` registers. The second is over the registers on port
paths (1,154 and 135), read in a timing session on the run's database,
parasitics and constraints. Part of ``clk``'s latency lies inside the
partitions. At SS the top's tree reaches the blocks' clock pins at 329 to
335 ps and the ingress's at 378 ps, and the partitions' own trees add a mean
of 248.7 ps in the block (run block_39) and 213.6 ps in the ingress (run
ingress_22).

Window between the clock pins
-----------------------------

An ``axi_clk`` that reaches its pin later than ``clk`` gives the paths from
``clk`` into ``axi_clk`` more setup and less hold margin, and the paths from
``axi_clk`` into ``clk`` less setup and more hold margin. The table gives the
worst slack of each direction in the sign-off timing sessions of top_79 in
``func``. The ``shift`` sessions give the same hold slack and far more setup
slack.

=========================  =====  ========  ========  ========  ======================
Paths                      Check  SS        TT        FF        With ``axi_clk`` later
=========================  =====  ========  ========  ========  ======================
``clk`` to ``axi_clk``     setup  153.2 ps  281.1 ps  344.0 ps  more slack
``clk`` to ``axi_clk``     hold   86.4 ps   59.6 ps   45.3 ps   less slack
``axi_clk`` to ``clk``     setup  43.5 ps   118.9 ps  161.2 ps  less slack
``axi_clk`` to ``clk``     hold   44.5 ps   28.2 ps   11.1 ps   more slack
=========================  =====  ========  ========  ========  ======================

``axi_clk`` must therefore reach its pin no more than 11.1 ps before ``clk``
reaches its own, and no more than 43.5 ps after it. The early bound is hold at
FF from ``u_axi_bridge.u_axi.req_addr[0]`` to
``u_axi_bridge.u_core.cfg_addr[0]``. The late bound is setup at SS from the
``axi_rst_n`` input, whose budget counts from ``axi_clk``, to
``u_axi_bridge.u_core.reset_n``. Between registers the worst setup slack in
that direction is 53.5 ps, and hold at FF into
``u_axi_bridge.u_axi.r_data[31]`` follows at 45.3 ps. The
window takes the slack as it stands, with no derate on the offset, so the
chip's skew between the two pins, with its own variation, must stay inside it.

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
partition and 2.0% in the unit's top, which includes its M8 and M9 grid and
therefore the runs from the bumps. The sign-off command's check and the
project's own check both judge the drop against the typical corner's supply of
0.7 V, so the limits are 17.5 mV for a rail, 3.5 mV inside a partition and
14.0 mV in the top. The chip provides the bumps and the M8 and M9 straps
below.

Derivation
----------

The highest power density in the specification's estimate is the ingress's
SRAM power, 2.9 W/mm2, or a current density j of 4.1 uA/um2 at 0.7 V. Straps
on M8 and M9 are at most 2.0 um wide (the layers' maximum width), and straps
1.0 um wide or more need 1.0 um of space along a long parallel run. A rail
whose 2.0 um straps alternate with the other rail's at a 6.0 um pair pitch
covers one third of each layer. The kit gives no resistance for M8 and M9, so
the derivation takes the M7 sheet resistance from the kit's RC table
(12.5 ohm/um at 32 nm, 0.40 ohm/sq), which gives an effective sheet
resistance Rs of 1.2 ohm/sq for each rail in each direction. This is an
assumption, and the drops scale with it.

A rail fed at bumps on a square pitch P, each landing on an M9 pad of radius a
(5 um), has its largest drop midway between bumps. A drop inside the
partitions, which take their supply from M7 straps on their M6 pins, is not
part of this figure. For a uniform load that drop is

    dV = j Rs P^2 / (2 pi) x (ln(P / (a sqrt(pi))) - 1/2)

===========  ===============  ======================
Pitch P      dV (derived)     Share of 14.0 mV
===========  ===============  ======================
60 um        4.0 mV           29%
80 um        8.6 mV           62%
88 um        11.0 mV          79%
100 um       15.2 mV          109%
===========  ===============  ======================

SRAM power alone therefore allows a pitch up to about 97 um. Logic and clock
power were not known until the workload's activity gave them, and the first
plan took 60 um, which covers up to 3.5 times the SRAM figure (about
10 W/mm2). The whole sign-off runs put the block at 10.4 W/mm2 (252.6 mW,
run block_39) and the ingress at 11.9 W/mm2 (136.9 mW, run ingress_22). For
the ingress the formula gives 16.6 mV at 60 um, 10.0 mV at 50 um and 5.2 mV
at 40 um. The project's own IR check, which feeds each partition at the
crossings of the top's M7 straps with its M6 pins, chose the pitch. The
first four rows are the pitches tried on run top_41, and they stand as the
record of that choice. The last row is the final layout.

===========  ==========  ==========  ==========
Pitch P      Run         VDD         VSS
===========  ==========  ==========  ==========
60 um        top_41      3.24%       2.49%
48 um        top_41      2.01%       2.04%
45 um        top_41      2.02%       1.95%
40 um        top_41      1.82%       1.79%
40 um        top_79      1.61%       1.89%
===========  ==========  ==========  ==========

The requirement is therefore 40 um, the largest pitch tried at which both
rails pass. There the worst node is no longer between bumps but in a channel,
at the top's own passing-bus flops and the clock cells beside them, which
draw from the top's own rails. In run top_79 it lies at ``u_pb_stage2`` in the
channel between blocks 2 and 3 (11.3 mV on VDD, 13.3 mV on VSS).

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
     - about 16.4 mA for VDD and 15.5 mA for VSS at the unit's 1,171.8 mW
       (run top_79) and 0.7 V
   * - M8 straps
     - 2.0 um wide, VDD and VSS alternating at a 6.0 um pair pitch, running
       east-west over the whole outline
   * - M9 straps
     - 2.0 um wide, VDD and VSS alternating at a 6.0 um pair pitch, running
       north-south over the whole outline. Each bump is joined to the M9
       straps of its rail over at least 10 by 10 um, the landing that the
       derivation takes as a pad of radius 5 um.
   * - unit supply current
     - 1.67 A on each rail at the workload's 1,171.8 mW and 0.7 V (run
       top_79), of which the 88 SRAMs draw 1.42 A (992.2 mW of macro power in
       runs block_39 and ingress_22)

The unit's sign-off feeds each rail at these bump positions on M9, not
over all its straps, so the figure it reports holds only when the chip keeps
them.

Drop at the partitions
----------------------

The sign-off command's check on top_79 reads 7.83% (54.8 mV) on VDD and
8.21% (57.5 mV) on VSS, both in ``u_block2``, against 2.0%. It draws each
partition's current at one node on each of its M6 supply pins, at the
partition's centre line, so most of that figure lies in the partition's own
M6 pins between the nearest M7 straps and that node (run record Top IR drop
by segment). The project's own check (``make top-ir-standin``) shares each
partition's power evenly over its crossings instead, and reads 1.61%
(11.3 mV) on VDD and 1.89% (13.3 mV) on VSS on top_79 (run record Top:
planned repeaters on the spine and the bridge at mid-spine).

Neither level counts the drop along a partition's M6 supply pins between two
crossings, because the partition's whole run feeds those pins along their
whole length and the project's check loads them only at the crossings. The
pins are 0.288 um wide (the partitions' LEF abstracts), each rail's M7 straps
stand 10.8 um apart along them, and M6 has 0.38 ohm/sq, the value that the
sign-off command's ir check takes from the kit's RC data (11.9 ohm/um at
32 nm). A 10.8 um segment therefore has 14.25 ohm. At 0.7 V a block draws
360.8 mA on each rail over 403 crossings (372 in ``u_block2``), and the
ingress 195.6 mA over 160. A segment fed at both ends and loaded uniformly
drops I R / 8 at its middle, with I the current of one crossing:

=============  =====================  =======================
Partition      Current per crossing   Drop at mid-segment
=============  =====================  =======================
``u_block2``   0.970 mA               1.73 mV (0.25%)
other blocks   0.895 mA               1.59 mV (0.23%)
ingress        1.222 mA               2.18 mV (0.31%)
=============  =====================  =======================

Each pin also runs past its outermost crossings, by up to 7.1 um in blocks 0,
1 and 3, 10.4 um in ``u_block2`` and 9.8 um in the ingress. Such an end is fed
from one side and drops i r a^2 / 2 at its tip, with i the current of one
crossing over 10.8 um, r the pin's 1.32 ohm/um and a the end's length. That is
up to 6.5 mV in ``u_block2`` and 7.2 mV in the ingress.

The table adds the three parts for each rail: the top's drop at the worst
crossing inside the partitions (the voltage files of ``make top-ir-standin``
on top_79), the
worst mid-segment drop, and the partition's own drop from its whole run. The
last column takes the top's drop at the crossing that feeds the worst pin end,
that end's drop and the partition's own drop.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 14 12 10 14

   * - Partition
     - Rail
     - Top at crossing
     - Mid-segment
     - Own run
     - Sum
     - At a pin end
   * - blocks
     - VDD
     - 0.79% (``u_block2``)
     - 0.25%
     - 0.49%
     - 1.53%
     - 1.99%
   * - blocks
     - VSS
     - 0.80% (``u_block0``)
     - 0.25%
     - 0.49%
     - 1.53%
     - 2.11%
   * - ingress
     - VDD
     - 0.81%
     - 0.31%
     - 0.42%
     - 1.54%
     - 2.06%
   * - ingress
     - VSS
     - 1.03%
     - 0.31%
     - 0.43%
     - 1.77%
     - 2.27%

Every sum is under 2.5%. The sums add each part at its own worst point, so
they bound the worst node inside a partition. The top's worst node overall
lies in the channel between blocks 2 and 3, where only the top's own cells
draw current, so the drop there is the top's alone, 1.61% on VDD and 1.89% on
VSS. All these figures rest on the SRAMs' estimated power and are estimates.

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
view comes from. In release 1.1 every view of the block comes from run
block_39, every view of the ingress from run ingress_22, and the top's views,
the unit's GDS, the flat timing summary and the bus plan from run top_79 with
those two partitions. The release's folder was built by ``make handoff`` on a
clean checkout of commit bb63105 after ``make signoff``, which rebuilt those
three layouts byte for byte, and its manifest checked 42 files.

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
       mode and corner. It is a required view. ``make handoff`` runs flat
       timing again where the summary is older than any level's routed
       netlist or SPEF, and the manifest fails on a stale summary.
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
the reports, is therefore an estimate.

The SRAMs' power in the sign-off power and IR figures is each macro's typical
Liberty power at the workload's activity, with the specification's estimate
of 5, 3 or 2 mW an instance added to it. The Liberty models charge 1.345 pJ on
every edge of every macro clock pin, whether the macro is accessed or not,
which is 4.2 mW for a 256x64 and 8.4 mW for a register file at 1.5625 GHz. A
``fakeregfile_128x64`` therefore counts 11.5 to 11.6 mW, a
``fakeregfile_64x64`` 10.6 mW and a ``fakeram_256x64`` 9.3 mW (runs block_39
and ingress_22). On this basis the SRAMs draw 992 mW of the unit's 1,171.8 mW
(run top_79), against 272 mW from the estimates alone, which remain the basis
only of the SRAM figure in the bump pitch derivation. The split of every
level's power by group is in the run record Power by group at each level.
All of these figures rest on the typical-only SRAM models and are estimates.
