Corrections to the interface specification and the specification
=================================================================

Eight statements of the interface specification and the specification were
false of the design, or left open what a reader needs to check it. In each
case the design's behaviour meets the requirements, so only the documents
changed (commit 49a90d6). No RTL, test or layout changed.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Statement
     - Case
     - What shows it
   * - Block egress ports: ``egN_data`` keeps its last value after ``rst_n``
     - All 32 links of block 0 in a cell's subset mask, so that copies leave
       back to back, then ``rst_n`` low for 16 cycles. ``egN_valid`` falls
       at edge 4, but ``egN_data`` then shows the next beat of the cut copy
       or beat 0 of the next one.
     - ``rtl/mcr_block_egress.sv``: the egress data register has no reset
       and loads whenever the correction stage holds a valid beat (read here)
   * - AXI4-Lite bridge: SLVERR data is 0 but for an uncorrectable table
       entry
     - A read of ingress offset 0x60 answers SLVERR with CELLS_IN, and
       0x64, 0x6C and 0x70 likewise with the counter 0x20 below.
     - ``rtl/mcr_ingress_config.sv``: words 0x18 to 0x1F are unmapped but
       still select ``counter[word[2:0]]`` as data (read here)
   * - ``axi_rst_n`` alone and the concurrent row: a request in flight, or a
       write sent to its partition, takes effect
     - A TABLE_INJECT write, then ``axi_rst_n`` sampled low at edge H+2: the
       write is lost. Sampled low at H+3 or later, it takes effect.
     - ``rtl/mcr_axi_bridge_core.sv``: the ``clk`` half starts a request
       only while its registered ``reset_n`` is high, and registers
       ``axi_rst_n`` at the edge that takes the request (read here)
   * - ``rst_n`` alone: no edge for the SLVERR of a cut access
     - SLVERR with R data 0 from the first ``axi_clk`` edge after ``clk`` edge
       7 (block) or 8 (ingress).
     - the edge counts as the correction states them; not simulated or
       read here
   * - Configuration bus and bridge tables: no time for an unmapped address
     - An unmapped partition address answers at k = 2, so at H+5.
     - as the correction states it; not simulated or read here
   * - Bridge table: a partial strobe to a partition in reset matches two
       rows
     - It answers at H+1.
     - as the correction states it; not simulated or read here
   * - SEC-DED: no rule for three or more flipped bits
     - TABLE_INJECT and DATA_INJECT take any 8-bit mask.
     - ``rtl/mcr_secded_dec.sv``: ``corrected`` and ``uncorrectable`` as the
       specification now states them (read here)
   * - Clocking: flops are LVT
     - The block's last repair gives input registers under the setup margin
       their SLVT twin. Synthesis also takes SLVT flops where a path needs
       them, so SLVT flops stand in every level, not only at the block's
       inputs.
     - ``flow/eco.tcl``; the routed DEFs hold 302 SLVT flops of 15,190 in
       the block, 110 of 3,865 in the ingress and 609 of 2,278 in the top,
       and the block's synthesized netlist already 573 (counted here)
