===========================
Ofenpass-MCR specification
===========================

Ofenpass-MCR is the multicast cell replication unit of a fabric element chip.
The chip has 256 fabric links at 100 Gb/s payload and two of these units, each
serving 128 links. A unit takes 256-byte cells from the fabric receive block,
looks up each cell's multicast group, and issues the cell once on a
distribution bus to four block partitions. Each block writes its copy into a
cell buffer and replicates it to up to 32 of its links. The unit also
carries the chip's 576-bit unicast passing bus from its west edge to its east
edge. It is built in ASAP7 at 1.5625 GHz as one top with five hardened
partition instances.

The ports, protocols, register map, reset behaviour and latency bounds are
specified in the interface specification. The integration notes give what the
chip must provide.

Levels and names
================

========================  ============  ==========================  ===================================
Level                     Module        Instances                   Estimate
========================  ============  ==========================  ===================================
ingress partition         mcr_ingress   u_ingress                   30,000 cells and 12 SRAMs
block partition           mcr_block     u_block0 to u_block3        67,000 cells and 19 SRAMs each
unit top                  mcr_top       (top)                       25,000 cells of its own
========================  ============  ==========================  ===================================

The block is one design, hardened once and placed four times. Block 0 serves
links 0 to 31 of the unit and is placed farthest west, block 3 farthest east.
The sign-off name of each level is its module name, and its limits stand in
``signoff/NAME.limits.toml``. The requirements estimate about 325,000 cells
and 88 SRAMs as placed. The RTL as built places at about 219,000 cells with
all 88 SRAMs (Sizing run: choice of QUEUE_DEPTH).

Clocks and modes
================

=========  ========  ==========  ===================================================
Clock      Port      Period      Drives
=========  ========  ==========  ===================================================
clk        clk       640 ps      every partition, the top's stations, the bridge's
                                 core half
axi_clk    axi_clk   1,280 ps    the AXI4-Lite bridge's bus half only
=========  ========  ==========  ===================================================

512 bits at 1.5625 GHz carry 800 Gb/s, the payload of eight 100 Gb/s links.
Both clocks come from the chip's clock generator with rising edges aligned, so
every second ``clk`` edge coincides with an ``axi_clk`` edge. No clock is
asynchronous to another. Paths between the two clocks start and end only in
the AXI bridge and are timed as single-cycle paths of the faster clock, with no
synchronizer.

The bridge takes the phase of ``axi_clk`` from ``axi_clk`` itself. A toggle
register on ``axi_clk`` (reset by ``axi_rst_n``) is sampled on ``clk`` in
every cycle, and a ``clk`` cycle is aligned when the sample has changed. The
phase is therefore correct whichever ``clk`` edge a reset ends on. Every
handoff from ``clk`` to ``axi_clk`` holds its data until an aligned edge has
taken it, so ``axi_clk`` never has to see a one-cycle ``clk`` pulse.

The unit has two modes. In ``func`` both clocks run at their periods above. In
``shift`` both clock ports run at 10 ns (100 MHz) and ``scan_en`` is 1. Every
flop is a scan flop and every clock gate is an ``ICGx1_ASAP7_75t_L`` with its
SE pin on ``scan_en``. Scan chains stay within their level (two in the top, one
for each clock, two in the ingress and four in each block, twenty in all) and
are stitched by location after the first global placement. Each chain ends on a
register beside its scan-out pin, and no chain mixes ``clk`` and ``axi_clk``
registers.

Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the AXI bridge. Both are
active low and synchronous to their clock. ``rst_n`` never resets the
bridge, and ``axi_rst_n`` resets both halves of the bridge and nothing else.
Only control state is reset. The group table, the subset tables, the cell
buffers, the staging buffer and the data path registers hold no reset value.

Each level registers ``rst_n`` at its port and distributes it through a short
register pipeline (``mcr_reset_pipeline``, flops without reset). The top
takes two stages, a block two more and the ingress three more, so the blocks
leave reset one cycle before the ingress and no cell can reach a block still
in reset. Each partition returns a registered out-of-reset bit
(``cfg_active``) to the bridge, and the bridge answers SLVERR for a target
that is not active. The cycle counts, the minimum lengths (16 ``clk`` cycles
for ``rst_n``, 8 ``axi_clk`` cycles for ``axi_rst_n``) and the outcome of every
transfer across a reset are given in the interface specification.

Until software has written the tables, their content is whatever the SRAMs
hold. A cell that looks up an entry never written is issued, dropped as a
table error or dropped as empty, depending on that content, so software must
write every group entry and subset entry that traffic can reach before it
sends traffic.

Data flow
=========

A cell is four 512-bit beats on the multicast ingress. Beat 0 carries the
10-bit group ID in ``mci_data[9:0]``. The 32-bit sideband carries start and
end of cell, a receiver error flag and even parity for each 32-bit lane.

Ingress
-------

The ingress writes each accepted beat into the staging buffer and, on beat 0,
reads the group table. A group entry holds a 4-bit block bitmap and one 8-bit
subset index for each block, protected by SEC-DED. The ingress checks the
framing, the receiver error flag, the lane parity and the entry's SEC-DED, and
counts each cell that fails in exactly one drop counter. A dropped cell takes
no credit, never appears on the bus, and frees its staging slot.

Cells issue in arrival order. The cell at the head issues once its four beats
are staged, its lookup is done and every block in its bitmap holds a credit. A
dropped cell at the head leaves without waiting for credits. The ingress keeps
one count of outstanding cells for each block (0 to 64), and a block holds a
credit while its count is below its credit limit. The check, the increment on
issue and the decrement on a returned credit close in one cycle, so the
outstanding count after a cycle is the count before it, plus one if the cycle
issued to the block, minus one if it returned a credit from it.

On issue, the ingress reads the four beats from staging, adds SEC-DED to each
64-bit word (eight 72-bit words, 576 bits) and drives the beats from its
output register onto the distribution bus. With each cell it drives one enable
bit and one 8-bit subset index for each block.

Block
-----

Each enabled block takes a handle from its free list on beat 0 (the lowest
free handle first) and writes the four beats into its cell buffer at that
handle. The subset index reads the block's subset table, whose entry is a
32-bit link mask protected by SEC-DED. When beat 3 has been written, the
handle is pushed into every masked per-link descriptor queue in the same cycle
and the cell's reference count is set to the number of copies queued. A copy
whose queue is full is dropped and counted.

A cell that queues no copy (empty mask, uncorrectable subset entry, or every
masked queue full) frees its handle and owes its credit at once, and is
counted. Such a free can fall in the same cycle as a last-copy free, so the
free list takes two handles in one cycle, and the credit output keeps a count
of credits owed and sends one pulse a cycle.

The egress scheduler picks links round-robin among those with a queued copy
and a registered ready, one pick every four cycles, so copies follow each
other with no idle beat. It reads the four beats of the head cell, corrects
each 72-bit word with SEC-DED and drives the beats on the block's egress port
with the link number, start and end of cell. When the last copy of a cell has
been read, the handle returns to the free list and one credit is owed.

A word with an uncorrectable error does not stop the copy. All four beats are
delivered, the copy is counted, and beat 3 carries start and end of cell
together. This bad-cell mark lets the link adapter discard the cell after
its last beat, which is the first point at which every word has been checked.

Credit limits
-------------

Each block's credit limit is a register whose reset value is the queue depth,
and it can be set from 1 to 64. At or below the queue depth no queue can
overflow, because a block never holds more cells than its limit. A limit
above the queue depth lets a block hold more cells than one link's queue, and
copies to a stalled link are then dropped as queue-full. A limit written below
the outstanding count stops issue to that block until the count has drained
below it.

Memories
========

==================  =====================  ===============  ==========================================
Use                 Macro                  Count            Organization
==================  =====================  ===============  ==========================================
group table         fakeram_256x64         4 in ingress     1,024 entries, group ID bits 9:8 select
                                                            the macro and bits 7:0 the address
staging buffer      fakeregfile_64x64      8 in ingress     64 beats of 512 bits, 16 cells
cell buffer         fakeregfile_128x64     18 per block     two banks of nine, 256 beats of 576 bits,
                                                            64 cells
subset table        fakeram_256x64         1 per block      256 entries of link mask and SEC-DED
==================  =====================  ===============  ==========================================

Every macro stands behind a wrapper module and is simulated with a behavioural
model of the project, because the kit's register-file model does not have the
macro's ports. The single-port tables serve lookups first, and a configuration
access takes the next free cycle. In the ingress an access waits at most three
cycles behind lookups, and in a block at most one. The cell buffer is addressed
as ``{handle, beat}``, with bank ``handle[5]`` and macro address
``{handle[4:0], beat}``, and macro k of a bank holds bus word k.

Every SRAM output is registered beside its macro before any multiplexer or
SEC-DED logic. The register files' clock-to-output is 218 ps (240 ps with the
10% derate), and that, a bank multiplexer, a 72-bit syndrome and correction
and setup add to about 600 ps before any wire, which does not fit 640 ps.

The kit has typical Liberty only for these macros, so every timing and power
figure that rests on them is an estimate. Sign-off takes their power as 5 mW
per 256x64, 3 mW per 128x64 and 2 mW per 64x64.

SEC-DED
-------

Every protected word uses the same extended Hamming code
(``mcr_secded_enc``, ``mcr_secded_dec``). The codeword is
``{overall parity, check bits, data}`` with the data in the low bits. Data bit
i takes Hamming position ``secded_data_pos(i)``, the (i+1)-th position from 1
upward that is not a power of two, and check bit j is the XOR of the data bits
whose position has bit j set. The overall parity is the XOR of check bits and
data. A single flipped bit anywhere in the codeword is corrected, and two
flipped bits are reported as uncorrectable. The decoder corrects the bit that
the syndrome names when the overall parity is odd and the syndrome is 0, a
power of two or a data position, and reports every other nonzero syndrome as
uncorrectable, so three or more flipped bits can be miscorrected or missed.

==============  ==========  ============  ==============
Word            Data bits   Check bits    Codeword bits
==============  ==========  ============  ==============
bus word        64          7             72
group entry     36          6             43
subset entry    32          6             39
==============  ==========  ============  ==============

Sizing parameter
================

``QUEUE_DEPTH`` (in ``mcr_pkg``) sets the depth of each per-link descriptor
queue. It was planned at 40 and is accepted from 8 to 48. The queues are
flops, 32 links of ``QUEUE_DEPTH`` six-bit handles in each block, with one
clock gate per entry. At 8 the unit's total falls by about a third. The first
synthesis counted 38,311 cells a block at 40, well short of the estimate,
so the parameter is set to 48, the value in the accepted range that brings
the unit nearest 325,000 cells as placed. At 48 the queues hold 9,216 flops
a block. The value is readable as the QUEUE_DEPTH register, and the credit
limits reset to it.

Throughput and sizes
====================

The ingress takes one beat per cycle, one cell every four cycles, with no
stall while credits last. Each block reads one beat per cycle to its links.

Staging buffer
--------------

A cell holds its staging slot from beat 0 until beat 3 has been read for
issue. Beat 3 is accepted three cycles after beat 0, beat 0 reaches the
output register at most 8 cycles later, and beat 3 follows it three cycles
after that, so a slot is held for at most 15 cycles without contention. At
one cell every four cycles that is four cells in flight. The 64x64 register
files give 64 beats, or 16 cells, which leaves twelve cells (48 cycles of
traffic) to absorb a wait for credits before ``mci_ready`` falls.

Credit round trip
-----------------

A cell with beat 0 in the output register at edge 0 has beat 3 written in
every block, and its handle queued, at edge 7. It is picked at edge 9, and
its beats are read from the buffer at edges 11 to 14. The credit leaves the
block register at edge 15 and updates the outstanding count at edge 18, and
a cell that waited only for it has beat 0 in the output register at edge
22. The round trip is 22 cycles, so at one cell every four cycles five to six
credits of each block are in use at full rate, far below the reset limit of
48.

Cell buffer
-----------

The cell buffer holds 64 cells, one for each handle, which is the largest
credit limit. At the reset limit (the queue depth) and full rate five to six
of them are in use, and the rest absorb links that stall. A block never holds
more cells than its limit, so the free list is never empty when a cell
arrives.

Egress and link ready
---------------------

``egr_link_ready`` is registered at the pin and the scheduler picks one cell
every four cycles, with at most 8 cycles from pick to the first beat at the
port. When an adapter lowers its ready, a copy picked earlier can start in that
same cycle, and the two picks made before the block's registered ready falls
can start after it. At most three cells therefore start on a link from the
cycle in which its ready is low, and an adapter that holds ready high must have
room for three whole cells (768 bytes).

Pipeline and fixed latencies
============================

The distribution bus and the credit return have fixed register counts, named
by the edge at which each register takes a beat or a credit.

=====  ====================================================  ===============
Edge   Register                                               Place
=====  ====================================================  ===============
e0     ingress output register                                ingress, north-east corner
e1     ``u_db_station``                                       top spine, above channel 0-1
e2     block input register                                   each block, at its north pins
e3     block write register                                   each block
e4     cell buffer write                                      each block
c0     block credit register (``cr_return``)                  each block
c1     ``u_cr_station``                                       top spine, beside ``u_db_station``
c2     ingress credit input register                          ingress
c3     outstanding count updated                              ingress
=====  ====================================================  ===============

A beat in e0 at edge t is written into the buffer of every enabled block at
edge t+4, one cycle under the requirement's limit of 5. A credit in c0 at
edge t updates the outstanding count at edge t+3, one cycle under the limit of
4. These counts are fixed. A timing miss on either bus is fixed by placement,
layer or buffering, never by a register stage. Assertions in the RTL check
both counts at these registers, and the testbench checks the bounds of the
interface specification at the ports.

The passing bus has exactly two flops, ``u_pb_stage1`` and ``u_pb_stage2``,
both instances in the top, so a word on ``pb_in`` leaves on ``pb_out`` two
``clk`` cycles later. They have no reset.

Bus plan
========

Partitions route M1 to M6, and over them the top has only M7, which is
vertical. An east-west top route exists only where the top owns the area, so
the two 576-bit buses cannot share one route. The distribution bus runs in a
top spine along the north edge on M4 and M6. The passing bus runs through the
partitions as feedthroughs on M6, with its pins on M6 and M4 at the same
heights in all five partitions.

===============  ===========================  =======================================
Bus              Stage                        Position
===============  ===========================  =======================================
distribution     e0                           ingress north-east corner
distribution     ``u_db_station`` (e1)        spine, above the channel between
                                              blocks 0 and 1
distribution     e2                           each block's north pins, about 120 um
                                              from its west edge
credit           ``u_cr_station`` (c1)        spine, beside ``u_db_station``
passing          ``u_pb_stage1``              channel between blocks 0 and 1
passing          ``u_pb_stage2``              channel between blocks 2 and 3
===============  ===========================  =======================================

The stations stand at the west end of the spine's run over the blocks, and
the blocks' bus pins lie toward their east side, so each stretch of the spine
carries the bus once. The passing bus crosses the ingress and block 0 before
``u_pb_stage1``, blocks 1 and 2 before ``u_pb_stage2``, and block 3 before
``pb_out``.

Segment budgets
---------------

Buffered M6 at SS takes about 0.6 ps per um (``BUFx4_ASAP7_75t_L`` to
``BUFx12f_ASAP7_75t_L`` from the Liberty). Each estimate below is that rate
times the length, with 5% OCV. A segment between two registers has
640 - 70 - 30 - 19 = 521 ps for its wire after clock-to-output, setup and
uncertainty. A segment from a port has the period less its 320 ps input
budget, setup and uncertainty (271 ps), and one to a port the period less its
320 ps output budget, clock-to-output and uncertainty (231 ps).

====================================  =======  =========  ========  ========
Segment                               Length   Available  Estimate  Margin
====================================  =======  =========  ========  ========
``pb_in`` to ``u_pb_stage1``          220 um   271 ps     165 ps    105 ps
``u_pb_stage1`` to ``u_pb_stage2``    300 um   521 ps     190 ps    330 ps
``u_pb_stage2`` to ``pb_out``         150 um   231 ps     95 ps     135 ps
e0 to ``u_db_station``                160 um   521 ps     100 ps    420 ps
``u_db_station`` to block 3           450 um   521 ps     285 ps    235 ps
block 3 to ``u_cr_station``           430 um   521 ps     270 ps    250 ps
====================================  =======  =========  ========  ========

The first passing-bus segment also carries the top's input port buffer, whose
input is driven by ``BUFx2_ASAP7_75t_L``, and its estimate includes about 25 ps
for that buffer and its slow input edge. It has the least margin. A port
register may sit up to 32 ps (5%) from the mean clock arrival, so
``u_pb_stage1`` is clocked no earlier than the mean. The lengths follow from
the floorplan below. The flat slack of every segment at SS and FF, taken from
the routed layout, is given in the bus plan document, and replaces these
estimates.

Floorplan
=========

The outline is a rectangle of about 3:1, long side east-west, between the
fabric receive block to the west and the unicast switch core to the east. It
is fixed from the first synthesis at RTL freeze. Utilization counts the
standard cells of the scan netlist, taps and macros over the core area: 62% in
the blocks and 64% in the ingress.

Partition sizes
---------------

=========  ======  ==========  ============  ===========  ==========  ============  =============
Level      Cells   Mean area   Cell area     Macro area   Target      Core area     Size
=========  ======  ==========  ============  ===========  ==========  ============  =============
block      67,000  0.134 um2   8,980 um2     5,758 um2    62%         23,770 um2    139 by 171 um
ingress    30,000  0.111 um2   3,330 um2     4,682 um2    64%         12,520 um2    58 by 216 um
=========  ======  ==========  ============  ===========  ==========  ============  =============

The macro areas come from the kit's LEF (256x64: 16.72 by 42.0 um, 128x64:
8.36 by 33.6 um, 64x64: 8.36 by 28.0 um). The mean cell areas are estimates
for scan netlists. The block's is higher because its descriptor queues put
7,680 flops (at the planned depth of 40) of about 0.29 um2 each, with their
scan multiplexers, among its cells. The first synthesis replaces both figures.

Outline
-------

West to east the outline holds a 4 um port strip, the ingress (58 um), a
12 um channel, four blocks of 139 um with three 12 um channels between them,
and a 4 um port strip: 4 + 58 + 12 + 4 x 139 + 3 x 12 + 4 = 670 um. North to
south it holds a 5 um strip for the north port buffers, the 45 um spine, the
blocks (171 um) and a 4 um port strip: 5 + 45 + 171 + 4 = 225 um. The ingress
spans the spine and block heights (216 um). The outline is 670 by 225 um, a
ratio of 2.98. Of its 150,750 um2 the partitions take 107,604 um2, and the
top's 43,146 um2 is set by routing in the spine and channels rather than by
its 25,000 cells.

::

    north: AXI, clocks, resets, scan
    +---------+------------------------------------------------------------+
    |         | spine: distribution bus, stations, AXI bridge, config      |
    | ingress +-----------+---+-----------+---+-----------+---+-----------+
    | full    | block 0   |S1 | block 1   |   | block 2   |S2 | block 3   |
    | height  |           |   |           |   |           |   |           |
    +---------+-----------+---+-----------+---+-----------+---+-----------+
    west: mci, pb_in        south: eg0  eg1  eg2  eg3          east: pb_out

Regions
-------

Coordinates are in um from the outline's south-west corner.

===============  ===================  ===================  ==============================================
Region           x                    y                    Contents
===============  ===================  ===================  ==============================================
west strip       0 to 4               0 to 225             port buffers for ``mci_*`` and ``pb_in``
ingress          4 to 62              4 to 220             ``u_ingress``
channel 0        62 to 74             4 to 175             top cells, ingress to block 0
block 0          74 to 213            4 to 175             ``u_block0``
channel 1        213 to 225           4 to 175             ``u_pb_stage1``
block 1          225 to 364           4 to 175             ``u_block1``
channel 2        364 to 376           4 to 175             top cells
block 2          376 to 515           4 to 175             ``u_block2``
channel 3        515 to 527           4 to 175             ``u_pb_stage2``
block 3          527 to 666           4 to 175             ``u_block3``
east strip       666 to 670           0 to 225             port buffers for ``pb_out``
south strip      62 to 666            0 to 4               port buffers for ``egN_*``
spine            62 to 666            175 to 220           distribution bus, stations, bridge,
                                                           configuration wiring
north strip      0 to 670             220 to 225           north port buffers
===============  ===================  ===================  ==============================================

The stations stand in the spine above channel 1, at about x = 219. The
blocks' bus pins are at about x = 194, 345, 496 and 647, and the ingress's bus
pins lie on its east edge within the spine's height.

Spine height
------------

The spine carries about 840 east-west nets: the distribution bus east of its
station (576 data, 2 beat, 1 valid, 4 enable and 32 subset bits, 615 nets),
four credit returns, the configuration request (five request strobes, write,
12 address and 32 data bits, 50 nets) and five configuration responses (ack,
error, 32 data bits and active, 175 nets). M4 has a horizontal track every
48 nm and M6 every 64 nm, 36.5 tracks per um of height together. At 45 um
the spine has 1,640 tracks, of which the nets take 51%. The rest is left for
the supply straps, pin access to the repeaters and the stations' local wiring.
The spine is grown if the top's global route overflows in it.

Channels and macros
-------------------

Plain channels between partitions are at most 12 um wide. Rows in the
channels and beside macros get their taps by script, because the stock tap
insertion leaves rows shorter than 14 um without them.

In each block the eighteen buffer macros stand in two rows of nine, in
mirrored pairs whose pins face a channel, with the subset table near the north
pins and the read-data registers beside the macros. The queues, reference
counts and scheduler lie between the rows, and the egress registers along the
south edge. In the ingress the staging buffer lies near the west pins and the
group table near the issue logic in the north-east. Macros sit flush with the
core edge or at least 14 um from it.

Clocking
========

Every partition's tree is balanced to its clock pin. The top's tree reaches
each partition pin early by that partition's insertion delay, so clock
arrivals at port and station registers stay within 120 ps through all
levels. Clock buffers are LVT, and flops are LVT except where synthesis or a
repair takes the SLVT twin to meet setup (302 of 15,190 flops in a block, 110
of 3,865 in the ingress and 609 of the top's own 2,278, as routed in block_39,
ingress_22 and top_79). ``axi_clk`` has a separate tree in the
top, confined to the bridge, and its rising edge is balanced with ``clk`` at
the bridge's registers.

Power
=====

M8 and M9 carry the unit's grid. M7 straps over the partitions land on their
M6 supply pins, and each partition has a grid on M1, M2, M5 and M6. The
static IR-drop limit of 2.5% per rail is divided as 0.5% (3.5 mV) inside
each partition and 2.0% (14.0 mV) in the top, since the drops of the levels
add and the top's long M8 and M9 runs to the bumps carry most of it. The drop
is judged at the typical corner's supply of 0.7 V, as the sign-off command's
check and the project's own check judge it. SRAM
power alone is about 2.5 W/mm2 in a block (59 mW over 0.0238 mm2) and
2.9 W/mm2 in the ingress (36 mW over 0.0125 mm2). These are estimates, since
they rest on the macros' typical-only models. The top is fed at bump
positions on M9, not over all its straps, and the integration notes derive
the bump pitch and strap widths that the chip must provide.

Timing targets
==============

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
setup                                  SS, 0.63 V, 100 C, with 5% OCV
hold                                   SS and FF, with 5% OCV
uncertainty                            19 ps setup, 8 ps hold
multicast ingress ports                288 ps (45%) in and out
passing bus ports                      320 ps (50%) in and out
south egress and link-ready ports      256 ps (40%)
AXI4-Lite ports                        512 ps of the 1,280 ps ``axi_clk`` period
resets                                 320 ps
scan ports                             3 ns in ``shift``, 64 ps in ``func``
SLVT share                             at most 28% of cells, LVT unrestricted
clock skew at port and station regs    within 120 ps through the hierarchy
static IR drop                         at most 2.5% per rail, 0.5% of it in each
                                       partition and 2.0% in the top
=====================================  ===========================================

Every budget counts from the mean clock arrival at the registers. Inputs are
driven by ``BUFx2_ASAP7_75t_L`` and outputs see 4 fF. Every top-level port
has a buffer in the top, and every partition port except the passing-bus
feedthroughs has a register beside it. The partition port budgets follow from
the segment budgets above and are given for each pin group in Port budgets.

Verification
============

The reference model (``model/mcr_model.py``) follows this specification at
cell level, in order of events rather than cycles. Where a rule depends on
cycles it keeps the order alone: GT_DRAIN is 1 while a noted cell waits,
without the 16 cycles that follow, and CREDITS_OWED reads 0 because a credit
returns at once. Its directed cases run under pytest, and its deliberately
wrong cases must fail. The unit testbench is written from this specification
and the interface specification and checks every egress beat against a
scoreboard. Its sustained workload sends every cell to all four blocks with
one link each and every link ready, and prints ``FIGURE ingress_beats_pct``
and ``FIGURE egress_beats_pct``. Both must be 100.

The placed cell count comes from the sizing run, and the cycle counts of
the RTL from its source and the testbench. Every other figure in this
specification is derived from the kit's data and the estimates above, and
none is a measurement.
