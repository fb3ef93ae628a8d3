====================================
Ofenpass-MCR interface specification
====================================

``mcr_top`` has six interfaces: the multicast ingress from the fabric receive
block, four block egress ports to the link adapters, the passing bus, an
AXI4-Lite slave for configuration, and the clock, reset and scan ports. Inside
it, a distribution bus carries cells from the ingress partition to the four
block partitions, a credit return carries credits back, and a configuration
bus joins the AXI bridge to each partition. ``QUEUE_DEPTH`` is 48 as built,
and every figure below that depends on it is given for that value.

Top-level ports
===============

Each budget is the external input or output delay, counted from the mean clock
arrival at the registers. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs see 4 fF. N is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 7 6 10 16 14

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - 1
     - in
     - (640 ps)
     - north
     -
   * - ``axi_clk``
     - 1
     - in
     - (1,280 ps)
     - north
     -
   * - ``rst_n``
     - 1
     - in
     - clk
     - north
     - 320 ps
   * - ``axi_rst_n``
     - 1
     - in
     - axi_clk
     - north
     - 320 ps
   * - ``mci_data``
     - 512
     - in
     - clk
     - west
     - 288 ps
   * - ``mci_side``
     - 32
     - in
     - clk
     - west
     - 288 ps
   * - ``mci_valid``
     - 1
     - in
     - clk
     - west
     - 288 ps
   * - ``mci_ready``
     - 1
     - out
     - clk
     - west
     - 288 ps
   * - ``pb_in``
     - 576
     - in
     - clk
     - west
     - 320 ps
   * - ``pb_out``
     - 576
     - out
     - clk
     - east
     - 320 ps
   * - ``egN_data``
     - 512
     - out
     - clk
     - south, under block N
     - 256 ps
   * - ``egN_link``
     - 5
     - out
     - clk
     - south, under block N
     - 256 ps
   * - ``egN_sop``, ``egN_eop``, ``egN_valid``
     - 1 each
     - out
     - clk
     - south, under block N
     - 256 ps
   * - ``egN_link_ready``
     - 32
     - in
     - clk
     - south, under block N
     - 256 ps
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - 16 each
     - in
     - axi_clk
     - north
     - 512 ps
   * - ``s_axi_wdata``
     - 32
     - in
     - axi_clk
     - north
     - 512 ps
   * - ``s_axi_wstrb``
     - 4
     - in
     - axi_clk
     - north
     - 512 ps
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - 1 each
     - in
     - axi_clk
     - north
     - 512 ps
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - 1 each
     - out
     - axi_clk
     - north
     - 512 ps
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - 2 each
     - out
     - axi_clk
     - north
     - 512 ps
   * - ``s_axi_rdata``
     - 32
     - out
     - axi_clk
     - north
     - 512 ps
   * - ``scan_en``
     - 1
     - in
     - both
     - north
     - 3 ns in shift, 64 ps in func
   * - ``scan_in``, ``scan_out``
     - 20 each
     - in, out
     - see below
     - north, above the partition served
     - 3 ns in shift, 64 ps in func

The AXI4-Lite slave has a 16-bit byte address, 32-bit data and no protection
signals. The scan bits are assigned as follows.

==========  ===============================================
Bits        Chains
==========  ===============================================
1:0         top (bit 0 on ``clk``, bit 1 on ``axi_clk``)
3:2         ingress
7:4         block 0
11:8        block 1
15:12       block 2
19:16       block 3
==========  ===============================================

Partition ports
===============

Every partition port except the passing-bus feedthrough has a register beside
it. Inputs are registered at the pin and outputs are driven by a flop. The
feedthrough is a wire (``pbf_out = pbf_in``). The partitions have no module
parameters.

.. list-table:: ``mcr_ingress``
   :header-rows: 1
   :widths: 30 8 6 20 36

   * - Port
     - Width
     - Dir
     - Peer
     - Pins
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - in
     - top
     - north
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - top
     - north
   * - ``mci_data``, ``mci_side``, ``mci_valid``
     - 512, 32, 1
     - in
     - top port buffers
     - west
   * - ``mci_ready``
     - 1
     - out
     - top port buffer
     - west
   * - ``db_valid``, ``db_beat``, ``db_data``
     - 1, 2, 576
     - out
     - ``u_db_station``
     - east edge, within the spine's height
   * - ``db_enable``, ``db_subset``
     - 4, 32
     - out
     - ``u_db_station``
     - east edge, within the spine's height
   * - ``cr_return``
     - 4
     - in
     - ``u_cr_station``
     - east edge, within the spine's height
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 12, 32
     - in
     - bridge
     - east edge
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``cfg_active``
     - 1, 1, 32, 1
     - out
     - bridge
     - east edge
   * - ``pbf_in``, ``pbf_out``
     - 576 each
     - in, out
     - passing bus
     - west and east edges

.. list-table:: ``mcr_block``
   :header-rows: 1
   :widths: 30 8 6 20 36

   * - Port
     - Width
     - Dir
     - Peer
     - Pins
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - in
     - top
     - north
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - top
     - north
   * - ``db_valid``, ``db_beat``, ``db_data``
     - 1, 2, 576
     - in
     - ``u_db_station``
     - north, about 120 um from the west edge
   * - ``db_enable``, ``db_subset``
     - 1, 8
     - in
     - ``u_db_station``, this block's bits
     - north, as above
   * - ``cr_return``
     - 1
     - out
     - ``u_cr_station``
     - north, as above
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 12, 32
     - in
     - bridge
     - north
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``cfg_active``
     - 1, 1, 32, 1
     - out
     - bridge
     - north
   * - ``egr_data``, ``egr_link``, ``egr_sop``, ``egr_eop``, ``egr_valid``
     - 512, 5, 1, 1, 1
     - out
     - ``egN_*`` port buffers
     - south
   * - ``egr_link_ready``
     - 32
     - in
     - ``egN_link_ready`` port buffers
     - south
   * - ``pbf_in``, ``pbf_out``
     - 576 each
     - in, out
     - passing bus
     - west and east edges, same heights in all five partitions

Multicast ingress
=================

Handshake
---------

A beat is accepted at a ``clk`` edge at which ``mci_valid`` and ``mci_ready``
are both 1. ``mci_ready`` is a register in the ingress. A beat that has not
been accepted may be withdrawn or changed. With credits available, the
ingress accepts one beat in every cycle without end.

Each cell reserves a staging slot at its beat 0 and holds it until it has been
dropped or its beat 3 has been read out for issue. ``mci_ready`` is high when
fewer than 16 slots were taken in the cycle before, counting the cell being
received and the cell being read out. A slot counts as taken from the second
cycle after its beat 0 is accepted, so the four beats not yet counted open at
most one more slot, and a beat is never lost for lack of room. ``mci_ready``
can fall between two beats of a cell. While the ingress is held up by credits,
staging fills to 15 or 16 whole cells before ``mci_ready`` stays low.

Sideband
--------

==========  ==============  =====================================================
Bits        Name            Meaning
==========  ==============  =====================================================
0           sop             start of cell, on beat 0
1           eop             end of cell, on beat 3
2           rx error        the receiver found an error in this beat
15:3        reserved        must be 0
31:16       lane parity     bit 16+k is the even parity of lane k,
                            ``mci_data[32k+31:32k]``, so the XOR of the lane and
                            its parity bit is 0
==========  ==============  =====================================================

Framing
-------

A cell is a beat with sop and the next three accepted beats. Good framing is
sop on beat 0 only and eop on beat 3 only. The ingress applies these rules to
each accepted beat:

* A beat without sop while no cell is open is discarded and counted in
  DROP_FRAMING, once for each such beat.
* A beat with sop while a cell is open drops the open cell, which is counted in
  DROP_FRAMING, and opens a new cell with this beat.
* eop on beat 0, 1 or 2 drops the cell (DROP_FRAMING) and closes it. The beats
  that follow are therefore discarded one by one until the next sop. A cell
  closed by eop on beat 1 and followed by its beats 2 and 3 counts three times
  in DROP_FRAMING.
* A beat 3 without eop drops the cell (DROP_FRAMING) and closes it.
* A beat with sop and eop together is a framing drop of its own and opens no
  cell. If a cell was open, that cell is dropped as well, so DROP_FRAMING
  rises by 2 for that one beat.
* Nonzero reserved bits on any beat of a cell make it a framing drop, counted
  once when the cell closes.

A cell that is not dropped for framing is good-framed and counted in
CELLS_IN, including cells that are then dropped for a receiver or parity
error. Each dropped cell is counted in exactly one drop counter, by this
priority:

========  ==================  ====================================================
Priority  Counter             Cause
========  ==================  ====================================================
1         DROP_FRAMING        any framing rule above
2         DROP_RX_ERROR       rx error on any beat
3         DROP_PARITY         a lane parity error on any beat
4         DROP_TABLE_ERROR    uncorrectable group entry
5         DROP_EMPTY          block bitmap 0
========  ==================  ====================================================

Every beat 0 starts a lookup of the group table. The group ID is
``mci_data[9:0]`` of beat 0, bits 9:8 select the macro and bits 7:0 the
address. A cell whose lookup corrected a bit proceeds with the corrected
entry. It is counted in TABLE_CORRECTED when it leaves staging, issued or
dropped for its entry, so cells dropped for framing, rx error or parity are
not counted there, and neither are configuration reads of the table.
Framing, rx error and parity drops are decided as the beats are received,
so such a cell never takes a place in the issue order.

Every good-framed cell ends either issued (CELLS_ISSUED) or in one of the
counters DROP_RX_ERROR, DROP_PARITY, DROP_TABLE_ERROR and DROP_EMPTY, so once
the staging buffer is empty, CELLS_IN equals CELLS_ISSUED plus those four.

Issue
-----

Cells issue in the order in which their beat 0 was accepted. The cell at the
head issues when its four beats are staged, its lookup is done, and every
block b in its bitmap has OUTSTANDINGb below CREDIT_LIMITb. A dropped cell at
the head leaves without waiting for credits. Dropped cells take no credit and
never appear on the distribution bus. An issued cell goes only to the blocks
in its bitmap, with each block's subset index from the entry.

Block egress ports
==================

Each block drives one egress port. A copy is four beats on consecutive cycles
with ``egN_valid`` high, beat 0 first.

====================  =====================================================
Signal                Value during a copy
====================  =====================================================
``egN_valid``         1 on all four beats
``egN_data``          the beat's 512 data bits, after SEC-DED correction
``egN_link``          the link within block N (0 to 31), the same on all
                      four beats
``egN_sop``           1 on beat 0, and on beat 3 of a marked copy
``egN_eop``           1 on beat 3
====================  =====================================================

While ``egN_valid`` is low, ``egN_sop`` and ``egN_eop`` are low, and
``egN_data`` and ``egN_link`` hold the values of the last beat sent, except
after ``rst_n``. After ``rst_n``, ``egN_link`` is 0 and ``egN_data`` is
undefined until the next beat sent. Copies follow each other with no idle beat
while any link is eligible. Link l of block N is unit link 32N + l.

Copies on one link leave in the order in which their cells were accepted at
the multicast ingress. There is no order between links. The scheduler picks
round-robin among links that have a queued copy and whose registered
``egN_link_ready`` is high. After a pick of link p the next pick is the
lowest eligible link above p, or else the lowest eligible link. The first
pick after ``rst_n`` is the lowest eligible link.

Link-ready rule
---------------

``egN_link_ready[l]`` high means that the adapter of link l can take at least
three more whole cells (twelve beats). Let t be the first cycle in which
``egN_link_ready[l]`` is low at the port. From cycle t on, at most three
copies have their beat 0 on link l before the first cycle in which the ready
is high again: one that may start in cycle t itself and two more, picked
before the block's registered ready fell. The last of them starts in cycle
t+8 at the latest. An adapter must therefore lower its ready while it still
has room for three whole cells.

Bad-cell mark
-------------

If any 72-bit word of any beat of a copy has an uncorrectable error, all four
beats are still delivered, the uncorrectable word as stored, and beat 3
carries ``egN_sop`` and ``egN_eop`` both high. The copy is counted in the
block's DATA_ERROR. The adapter must discard a marked copy. Each corrected
word is counted in DATA_CORRECTED and delivered corrected. Both counters count
once for each copy sent, not once for each cell, so a cell with one bad word
that goes to three links adds 3.

Distribution bus and credit return
==================================

A cell is four consecutive cycles with ``db_valid`` high and ``db_beat`` 0, 1,
2, 3. ``db_data`` holds eight 72-bit codewords, word k
(``db_data[72k+71:72k]``) protecting beat bits ``[64k+63:64k]``.
``db_enable[b]`` and ``db_subset[8b+7:8b]`` are driven on all four beats, and
``db_enable`` is 0 whenever ``db_valid`` is 0. A block takes the cell when its
enable is 1 on beat 0. Cells follow each other with no gap while credits
last. ``db_valid``, ``db_beat``, ``db_enable`` and ``db_subset`` are reset,
``db_data`` is not.

``cr_return[b]`` high for one cycle returns one credit of block b. A block
sends at most one pulse a cycle and keeps a count of credits owed
(CREDITS_OWED). A last-copy return leaves as a pulse one cycle after the
buffer read of its beat 3. A zero-copy return leaves two cycles after the
buffer write of the cell's beat 3. When both fall in one cycle, the second
pulse follows one cycle after the first.

The register counts of both paths are given under Latency bounds.

Configuration bus
=================

The bridge sends a request as a one-cycle ``cfg_req`` pulse with
``cfg_write``, ``cfg_addr`` (a 12-bit word address inside the partition) and
``cfg_wdata``. The partition answers exactly once, within 16 cycles, with a
one-cycle ``cfg_ack`` pulse and ``cfg_err`` and ``cfg_rdata`` (0 for a write).
At most one request is outstanding per partition. A partition in reset never
answers. ``cfg_err`` is 1 for an address that is not mapped, a write to a
read-only register, an illegal value, or a read of an uncorrectable table
entry, whose ``cfg_rdata`` is then the raw data bits. ``cfg_ack`` and
``cfg_err`` are reset, and ``cfg_rdata`` has a meaning only with ``cfg_ack``.

The answer comes k ``clk`` edges after the edge at which ``cfg_req`` rises.
The table accesses wait behind lookups as given under Concurrent requests.

==================================================  ========
Request                                             k
==================================================  ========
register, GROUP_LOW write, or unmapped address      2
GROUP_HIGH write, group table read                  6 to 9
SUBSET write                                        5 or 6
SUBSET read                                         6 or 7
==================================================  ========

``cfg_active`` is a register that is 0 while its partition is in reset and 1
from the first cycle after its reset ends.

AXI4-Lite bridge
================

The bridge serves one access at a time. AW, W and AR each have a one-deep
holding register, and their ready is high while it is empty, so an address
or data beat can be taken while another access is served. A write needs its
AW and W handshakes, in either order or together. An access starts once it
is complete, no other access is in flight and no B or R response waits for
its handshake. If a complete write and a read are both waiting, the write
goes first. Responses are OKAY (0) or SLVERR (2), and B and R are held until
accepted.

Let H be the ``axi_clk`` edge at which the last of AW and W, or AR, is taken
or, if later, the edge at which the previous access's B or R handshake
completes. The response is valid from the ``axi_clk`` edge given below.

======================================================================================  ===========================
Access                                                                                  Response valid from edge
======================================================================================  ===========================
top register, target 7, or ``wstrb`` not ``4'b1111`` (whatever the target's state)      H+1
partition not active when the request is sent                                           H+3 (SLVERR)
partition register, GROUP_LOW write, or unmapped address                                H+5
SUBSET write                                                                            H+6 or H+7
SUBSET read                                                                             H+7
GROUP_HIGH write or group table read                                                    H+7 or H+8
======================================================================================  ===========================

The bridge sends a request at edge H+1, and ``cfg_req`` rises two ``clk``
edges later. The answer is handed to the ``axi_clk`` half only on a ``clk``
edge between ``axi_clk`` edges, so an access answered in k ``clk`` edges
(the table under Configuration bus) responds at edge H+1+ceil((k+5)/2). The
longer figures hold while lookups occupy the table.

The bridge answers SLVERR, with no effect, to:

* a write whose ``wstrb`` is not ``4'b1111``,
* any access to target 7,
* an access to a partition whose ``cfg_active``, as the bridge sees it, is 0
  (no request is sent),
* an access whose partition leaves active while the request is outstanding
  (the request may already have taken effect, see below),
* an access that the partition answers with ``cfg_err``.

R data is 0 with an SLVERR that the bridge makes. An SLVERR from the
partition carries the raw data bits for a read of an uncorrectable table
entry. For a read of an unmapped address its data is undefined. Address
bits 1:0 are ignored. Bits of a register that the tables below do not name
read as 0 and are ignored on write.

Register map
============

``addr[15:13]`` selects the target. A partition's ``cfg_addr`` is
``{addr[15:13] == 2, addr[12:2]}`` for the ingress and ``{0, addr[12:2]}`` for
a block. Every address not listed answers SLVERR. Writes to read-only
registers answer SLVERR. Counters are 32 bits, count from 0 after
``rst_n``, and wrap.

======  ===================  ==================================
Target  Base                 Contents
======  ===================  ==================================
0       0x0000               top registers (bridge)
1       0x2000               ingress registers
2       0x4000               group table
3 to 6  0x6000 + 0x2000 b    block b registers and subset table
7       0xE000               none
======  ===================  ==================================

Top registers
-------------

These are in the bridge and answer whatever the state of ``rst_n``. A write
to ID, STATUS, QUEUE_DEPTH or an unlisted top address answers SLVERR.

======  ===========  ======  =============  =============================================
Offset  Name         Access  Reset          Fields
======  ===========  ======  =============  =============================================
0x000   ID           RO      0x4D435201     unit identifier
0x004   STATUS       RO      live           [0] ingress active, [4:1] block 0 to 3
                                            active, as the bridge sees ``cfg_active``
0x008   SCRATCH      RW      0              [31:0], reset by ``axi_rst_n``
0x00C   QUEUE_DEPTH  RO      48             [5:0] per-link queue depth
======  ===========  ======  =============  =============================================

The bridge copies the partitions' ``cfg_active`` into STATUS one ``clk`` edge
after it registers them, on an edge between ``axi_clk`` edges. A read whose
response is loaded at an ``axi_clk`` edge after ``clk`` edge R+6 (see Resets)
shows the blocks active, and one loaded after edge R+7 the ingress. A
partition that STATUS shows active takes every access sent afterwards.

Ingress registers
-----------------

======  ==================  ======  ===========  ====================================================
Offset  Name                Access  Reset        Fields
======  ==================  ======  ===========  ====================================================
0x00    CREDIT_LIMIT0       RW      48           [6:0] credit limit of block 0. A write whose 32-bit
                                                 value is not 1 to 64 answers SLVERR and changes
                                                 nothing. A new limit governs issue from one
                                                 cycle after the partition's acknowledge.
0x04    CREDIT_LIMIT1       RW      48           as CREDIT_LIMIT0, block 1
0x08    CREDIT_LIMIT2       RW      48           as CREDIT_LIMIT0, block 2
0x0C    CREDIT_LIMIT3       RW      48           as CREDIT_LIMIT0, block 3
0x10    OUTSTANDING0        RO      0            [6:0] cells issued to block 0 and not yet
                                                 credited (0 to 64)
0x14    OUTSTANDING1        RO      0            as OUTSTANDING0, block 1
0x18    OUTSTANDING2        RO      0            as OUTSTANDING0, block 2
0x1C    OUTSTANDING3        RO      0            as OUTSTANDING0, block 3
0x20    GT_DRAIN            RO      0            [0] 1 while cells looked up before the last
                                                 group-table commit may still use their old
                                                 entry, as given under Concurrent requests
0x24    TABLE_INJECT        RW      0            [7:0] XORed into codeword bits 7:0 of the next
                                                 group-table commit. Cleared when the next
                                                 GROUP_HIGH write is taken. GROUP_LOW writes and
                                                 reads leave it.
0x28    DATA_INJECT         RW      0            [7:0] mask, [9:8] beat. The mask is XORed into
                                                 bits 7:0 of 72-bit word 0 of that beat of the next
                                                 issued cell, and the whole register clears as
                                                 that cell issues. Mask 0 is off, and the register
                                                 then keeps its beat field.
0x40    CELLS_IN            RO      0            good-framed cells received, with those dropped
                                                 later for rx error or parity
0x44    CELLS_ISSUED        RO      0            cells issued on the distribution bus
0x48    DROP_FRAMING        RO      0            framing drops, one for each dropped cell and one
                                                 for each stray beat
0x4C    DROP_RX_ERROR       RO      0            cells dropped for rx error
0x50    DROP_PARITY         RO      0            cells dropped for lane parity
0x54    DROP_TABLE_ERROR    RO      0            cells dropped for an uncorrectable group entry
0x58    DROP_EMPTY          RO      0            cells dropped for an empty bitmap
0x5C    TABLE_CORRECTED     RO      0            cells leaving staging whose lookup corrected a
                                                 bit. Configuration reads are not counted.
======  ==================  ======  ===========  ====================================================

Group table
-----------

Entry g (0 to 1,023) holds 36 data bits and six check bits and the overall
parity (43 bits in the 64-bit word, the upper bits 0). Data bits 3:0 are the
block bitmap (bit b for block b) and bits ``[4+8b+7:4+8b]`` the subset index
for block b.

===============  ===========  ======  =====  ============================================
Offset           Name         Access  Reset  Fields
===============  ===========  ======  =====  ============================================
0x000 + 8g       GROUP_LOW    RW      none   [7:0] subset for block 0, [15:8] block 1,
                                             [23:16] block 2, [31:24] block 3
0x004 + 8g       GROUP_HIGH   RW      none   [3:0] block bitmap
===============  ===========  ======  =====  ============================================

A write to any GROUP_LOW address loads a single shadow register and nothing
else. The shadow does not record which entry it was written for. A write to
GROUP_HIGH of entry g writes ``{shadow, bitmap}`` with fresh SEC-DED into
entry g in one SRAM access, which is the commit. Lookups between the two
writes see the old entry, and no lookup ever sees half an update. The shadow
holds no reset value, so software writes the low word before the first high
word after ``rst_n``. Reads return the corrected stored entry (the low or
the high word), never the shadow, and a read does not write back a
correction.

Block registers
---------------

======  ================  ======  =====  ===================================================
Offset  Name              Access  Reset  Fields
======  ================  ======  =====  ===================================================
0x000   FREE_HANDLES      RO      64     [6:0] handles on the free list
0x004   TABLE_INJECT      RW      0      [7:0] XORed into codeword bits 7:0 of the next
                                         SUBSET write. Cleared when that write is taken.
                                         Reads leave it.
0x008   CREDITS_OWED      RO      0      [6:0] credits owed and not yet sent
0x040   CELLS_RECEIVED    RO      0      cells taken from the distribution bus
0x044   COPIES_QUEUED     RO      0      copies pushed into link queues
0x048   COPIES_SENT       RO      0      copies sent on the egress port
0x04C   DROP_QUEUE_FULL   RO      0      copies dropped because their queue was full
0x050   ZERO_COPY         RO      0      cells that queued no copy, for any reason
0x054   SUBSET_ERROR      RO      0      cells with an uncorrectable subset entry
0x058   SUBSET_CORRECTED  RO      0      cells whose subset lookup corrected a bit.
                                         Configuration reads are not counted.
0x05C   DATA_CORRECTED    RO      0      72-bit words corrected at egress, counted for
                                         each copy sent
0x060   DATA_ERROR        RO      0      copies sent with the bad-cell mark, counted for
                                         each copy
0x400   SUBSET            RW      none   [31:0] link mask of subset entry s (0 to 255),
+ 4s                                     bit l for link l. One write is atomic.
======  ================  ======  =====  ===================================================

A subset entry holds the 32-bit mask with six check bits and the overall
parity (39 bits). A cell with an uncorrectable subset entry queues no copy and
is counted in SUBSET_ERROR and ZERO_COPY. ZERO_COPY also counts cells with an
empty mask and cells whose every masked queue was full. Once a block is idle,
CELLS_RECEIVED equals the cells that queued at least one copy plus ZERO_COPY,
and COPIES_QUEUED equals COPIES_SENT.

Error injection
---------------

TABLE_INJECT and DATA_INJECT exist to test the SEC-DED paths. Codeword bits
7:0 are data bits 7:0, so a mask with one bit set gives a corrected error and
a mask with two bits set an uncorrectable one. A group-table injection that
flips bit 0 to 3 changes the bitmap as stored, and the corrected lookup
restores it. Since the bridge serves one access at a time, a TABLE_INJECT
mask always applies to the first table write after it.

Resets
======

Cycle counts
------------

Edge 0 is the ``clk`` edge at which the top's port register first samples
``rst_n`` low, and edge R the first at which it samples it high again. "Held in
reset at edges x to y" means that the level's control flops take their reset
value at each of those edges, and the level runs normally from edge y+1.

===========================================  =================  ==============
Level or signal                              Held in reset       Runs from
===========================================  =================  ==============
top ``clk`` logic (stations' valid bits)     edges 2 to R+1     edge R+2
blocks                                       edges 4 to R+3     edge R+4
ingress                                      edges 5 to R+4     edge R+5
===========================================  =================  ==============

==================  ============================================================
Signal              Behaviour
==================  ============================================================
``mci_ready``       low after edge 4, one cycle before the ingress enters
                    reset, and high again after edge R+5, so the first beat
                    can be accepted at edge R+6.
``egN_valid``       low after edge 4, and stays low until new traffic reaches
                    the block. ``egN_link`` is 0 after edge 4.
``cfg_active``      blocks: 0 after edge 4, 1 after edge R+4. Ingress: 0 after
                    edge 5, 1 after edge R+5.
``pb_out``          unaffected. The passing-bus flops have no reset.
==================  ============================================================

Blocks leave reset one cycle before the ingress, so no cell reaches a block in
reset. Beats accepted at edges 0 to 4 are discarded, and no beat is accepted
from edge 5, the first edge at which the ingress is held in reset, to edge
R+5.

``rst_n`` alone
---------------

``rst_n`` resets every ``clk`` level except the bridge. A partly received
cell, and every staged, issued, queued or partly sent cell, is discarded. A
copy whose beats were leaving on an egress port ends without its beat 3 when
``egN_valid`` falls after edge 4, and the adapter must discard a copy cut off
this way. The counters, credit limits (back to 48), outstanding counts,
injection registers, GT_DRAIN, free lists, queues, reference counts and the
round-robin pointers are reset. The group table, the shadow register and the
subset tables keep their contents.

The bridge keeps running. Top registers answer normally. An access to a
partition answers as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Answer
   * - sent at ``axi_clk`` edge H+1 (see AXI4-Lite bridge) while the target is
       in reset
     - SLVERR, and no request is sent. The bridge registers ``cfg_active``
       once more on ``clk``, so a request sent at an edge at or after R+4
       reaches a block and one sent at or after R+5 reaches the ingress. On
       entry, a request sent at or after edge 4 (block) or 5 (ingress) is
       refused in the same way.
   * - outstanding when the target's ``cfg_active`` falls
     - SLVERR with R data 0, valid from the first ``axi_clk`` edge after
       ``clk`` edge 7 for a block, or 8 for the ingress, unless its
       acknowledge arrived first. A write answered SLVERR this way may or may not have taken
       effect, and a table write that took effect survives the reset.
   * - taken after the target's STATUS bit reads 1
     - Served normally.

``axi_rst_n`` alone
-------------------

``axi_rst_n`` resets both halves of the bridge, its ``clk`` half through one
``clk`` register. While ``axi_rst_n`` is low, every AXI ready and valid output
is low, through a gate on ``axi_rst_n`` itself. AW, W and AR can be taken at
the first ``axi_clk`` edge that samples ``axi_rst_n`` high. A request reaches
its partition, and a write then takes effect, only if ``axi_rst_n`` is still
high at edge H+2. A request that has reached its partition completes there,
the partition still acknowledges it, and the bridge drops the response. The
bridge holds the next request until that acknowledge has arrived, so the old
answer is never matched to a later access. SCRATCH returns to 0 and the phase
toggle restarts. Traffic, tables and partition registers are not affected.

Both resets
-----------

With both resets low, the unit takes both behaviours above. If ``axi_rst_n``
rises first, accesses to partitions answer SLVERR until the targets are
active. If ``rst_n`` rises first, traffic runs and accesses wait for the
bridge. In either order, every access taken after both resets have ended gets
exactly one response.

Minimum lengths
---------------

``rst_n`` must be low for at least 16 ``clk`` cycles, and ``axi_rst_n`` for at
least 8 ``axi_clk`` cycles, from any start state.

From a random start state the reset pipelines, which have no reset of their
own, hold random values until ``rst_n`` has passed through them, five edges
for the ingress. After that the cells already on the distribution bus (four
cycles) and the credits on the return path (three cycles) must reach levels
that are still in reset, and the bridge must see each partition's
``cfg_active`` low on at least one aligned cycle (two ``clk`` cycles) to
answer an outstanding access. These add to 14 cycles, and the minimum of 16
leaves two cycles of margin.

``axi_rst_n`` resets the bridge at once. Its length must cover the longest
partition answer (16 ``clk`` cycles, or 8 ``axi_clk`` cycles), so that an
acknowledge for a request sent before the reset always arrives while the bridge
is still in reset and is dropped, never matched to a later access.

Latency bounds
==============

The bounds hold without contention. The testbench checks the port-to-port
bound and the credit round trip at the ports, and assertions in the RTL check
the two fixed register counts. The as-built column gives the RTL's figure
under the same conditions.

.. list-table::
   :header-rows: 1
   :widths: 62 14 14

   * - Path
     - Bound
     - As built
   * - beat 3 of a cell accepted at the multicast ingress (edge a) to beat 0 of that
       cell in e0, no other cell waiting and credits available
     - 8 cycles
     - 8 cycles
   * - e0 to the buffer write e4 in every block
     - 4 cycles (limit 5)
     - 4 cycles
   * - buffer write of beat 3 to beat 0 of the first copy at the egress port, link
       ready and scheduler idle
     - 12 cycles
     - 8 cycles
   * - scheduler pick to beat 0 at the egress port
     - 8 cycles
     - 6 cycles
   * - beat 3 accepted at the multicast ingress to beat 0 of the first copy at the
       egress port
     - 27 cycles
     - 23 cycles
   * - buffer read of beat 3 of the last copy to c0
     - 3 cycles
     - 1 cycle
   * - c0 to c3
     - 3 cycles (limit 4)
     - 3 cycles
   * - c3 to beat 0 in e0 of a cell that waited only for that credit
     - 6 cycles
     - 4 cycles
   * - with the block's credit limit at 1, beat 3 of a copy at its egress port to beat 0
       of the next cell for that block at its egress port
     - 31 cycles
     - 19 cycles
   * - ``pb_in`` to ``pb_out``
     - exactly 2 cycles
     - 2 cycles

Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - group-table lookup and a configuration read or write of the table
     - The lookup takes the SRAM first. An access waits at most three cycles
       behind lookups and then takes the fourth, and the lookup due in that
       cycle waits one cycle. A cell whose beat 0 is accepted before the
       commit's AW and W handshakes sees the old entry, and one accepted after
       its B response the new entry. Between those the order is free, but a
       lookup always sees a whole entry.
   * - subset-table lookup and a configuration read or write of the table
     - The lookup takes the SRAM first, and the access waits at most one
       cycle, since a block looks up at most once in four cycles. A cell whose
       beat 0 is accepted at the multicast ingress after the write's B
       response sees the new mask. A cell whose first copy from that block
       left the egress port before the write's handshakes used the old mask.
       Otherwise the order is free, and a lookup never sees half a mask.
   * - GROUP_LOW and GROUP_HIGH writes with lookups between them
     - The lookups see the old entry, since GROUP_LOW only loads the shadow.
       The commit on GROUP_HIGH writes the whole entry in one SRAM access.
   * - GT_DRAIN and the reuse of a released subset index
     - A cell keeps the subset indices it looked up while it waits for credits,
       so it can reach a subset entry after software has released the index.
       One cycle after the commit's SRAM write, the ingress notes every cell
       that holds a staging slot, including the one still being received, and
       GT_DRAIN rises, before the commit's B response. It falls 16 cycles
       after the last noted cell has issued or been dropped, or 16 cycles
       after the commit if none was noted. The 16 cycles cover the bus and
       the block's subset lookup. Software that releases a subset index
       rewrites every group entry that names it, then reads
       GT_DRAIN until it is 0, and only then rewrites the subset entry. A
       subset entry rewritten earlier can send a waiting cell to the new
       links.
   * - two handle frees in one block in one cycle (a zero-copy cell and a last
       copy)
     - Both handles return to the free list and two credits are owed.
       ``cr_return`` sends them as pulses in two successive cycles.
   * - a handle free and a handle take in one cycle
     - Which free handle a cell takes is not visible at the ports, so the
       order is free. FREE_HANDLES after the cycle is the count before it,
       less one for the take and plus one for each free. A block never runs
       out of handles, since it holds at most its credit limit of cells.
   * - a push into a full queue in the cycle in which that queue's head
       leaves it
     - The queue is judged full at the push, so the copy is dropped and
       counted in DROP_QUEUE_FULL. This needs a credit limit above the queue
       depth.
   * - issue to a block and a credit from it in one cycle
     - Both count. OUTSTANDING after the cycle is the count before it plus 1
       minus 1. The check uses the count and limit at the start of the cycle.
   * - a CREDIT_LIMIT write in a cycle that also issues to the block and
       returns a credit from it
     - The new limit governs issue from one cycle after the partition's
       acknowledge, which is before the write's B response, and every check
       before that uses the old limit. The count changes as in the row above.
       A limit below the count stops issue to the block until the count has
       drained below it, and the count never goes below 0 or above 64.
   * - a complete write and a read waiting together at the bridge
     - The write is served first, then the read.
   * - a counter read in a cycle in which the counter changes
     - The read returns the value before or after the change. The order is
       free. A counter counts an event a few cycles after it happens, at a
       point that is not visible at the ports.
   * - a DATA_INJECT write in a cycle in which a cell issues
     - The cell that issues in the cycle in which the write takes effect
       keeps the register's old value, and the new mask applies to the next
       issued cell. Exactly one cell takes each mask that is not overwritten
       first.
   * - a TABLE_INJECT write and a table commit
     - These cannot meet, since the bridge serves one access at a time. The
       mask applies to the next commit after its write.
   * - an access and ``rst_n``
     - As given under Resets. Top registers are not affected.
   * - an access and ``axi_rst_n``
     - The reset wins. An access without a response handshake is lost, and
       SCRATCH returns to 0. A request reaches its partition, and a write then
       takes effect, only if ``axi_rst_n`` is still high at edge H+2.
   * - an uncorrectable data word in a copy
     - All four beats are delivered, DATA_ERROR counts the copy, and beat 3
       carries ``egN_sop`` and ``egN_eop`` together. Each copy of the cell
       carries the mark.
   * - a beat with sop while a cell is open
     - The open cell is dropped for framing and the beat opens a new cell. If
       the beat also has eop, it opens no cell and is a framing drop as well.
