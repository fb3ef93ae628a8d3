==========================
Scan and four-state checks
==========================

Every flop of the unit is an ASAP7 scan flop (``SDFH``), and every clock gate
is an ``ICGx1_ASAP7_75t_L`` with its SE pin on ``scan_en``. The chains are
stitched by location after global placement: four in each block, two in the
ingress and two of the top's own (bit 0 on ``clk``, bit 1 on ``axi_clk``). The
top joins the partitions' chains to its twenty ``scan_in`` and ``scan_out``
ports. Sign-off neither traces the chains nor judges unknown values after
reset, so two short simulations of the project cover both. They run in the
four-state simulator named in ``tools/``, so a flop that is never loaded reads
as X.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - Check
     - What it checks
     - Command
     - Fails on
   * - scan flush
     - Every chain of a level's stitched netlist carries a known pattern from
       ``scan_in`` to ``scan_out`` in exactly its length, true or inverted as
       the netlist says, and the chains hold every scan flop of the level.
     - ``make scan-flush LEVEL=mcr_block`` (also ``mcr_ingress``,
       ``mcr_top``)
     - a chain that breaks, forks, loops or ends on another ``scan_out``, a
       wrong or unknown bit, a chain total short of the scan flops, a flop
       without scan, a missing netlist or cell model, a netlist line that
       cannot be read, a simulator error, a run past 20 minutes
   * - scan flush, bad input
     - The scan flush fails on two broken copies of the level's netlist.
     - ``make scan-flush-bad LEVEL=...``
     - a broken copy that passes, or fails for another reason
   * - four-state reset
     - No control output of ``mcr_top`` is X or Z in the 400 ``clk`` cycles
       after both resets, while an ID read and one cell pass through.
     - ``make xcheck``
     - an unknown control output, a wrong ID, a cell that does not leave on
       its link, any error of the simulator, assertions of the RTL included
   * - four-state reset, bad input
     - The four-state check finds unknown outputs when ``rst_n`` is never
       asserted.
     - ``make xcheck-bad``
     - a run without the core reset that passes

The targets are in ``scripts/checks.mk``. Work folders and logs go to
``build/checks/``.

Scan flush
==========

``scripts/scan_flush.py`` reads the stitched netlist and traces each chain
from its ``scan_in`` bit. A chain goes through buffers and inverters to the
next SI pin, on from that flop's QN, and through a partition along the
partition's own chain, until it reaches a ``scan_out`` bit. Exactly one scan
input must be reached from each net. The scan flops have only QN, so each
flop inverts, and the output is expected inverted where the flops and
inverters of a chain add up to an odd count. The netlist of ``mcr_top`` is
written from its DEF (``scripts/def_netlist.tcl``), and the partitions'
netlists are read with it, so its twenty chains are flushed through all five
partition instances. ``SCAN_STAGE=final`` takes the routed netlists in place
of the placed ones.

The cells are modelled from the kit's Liberty (TT, LVT, RVT and SLVT) by
yosys ``read_liberty``. That reader skips the clock gates, whose model is
``scripts/icg_cells.v``. The SRAM macros enter as empty shells from their
Liberty, and tap cells as empty modules.

The generated testbench holds ``scan_en`` at 1 and the other inputs at 0, and
runs every clock port at the 10 ns shift period with rising edges together.
Chain k gets 16 alternating bits, starting with 1, followed by zeros with a
single 1 at bit 24 + 3k. The pattern holds 32 bits and 3 more for each chain
of the level (38 bits in the ingress, 92 in the top). Bit i appears at ``scan_out`` after clock edge
L + i of a chain of L flops, and every bit of the pattern is compared. A chain
one flop longer or shorter moves the single 1, two crossed chains show each
other's, and the flops start at X, so nothing earlier can match.

Four-state reset check
======================

``tb/mcr_xcheck_tb.sv`` runs the RTL of ``mcr_top`` with the macro models and
``tb/kit_cells.sv``, from X and without a random start. The clocks are
640 ps and 1,280 ps with rising edges aligned. ``rst_n`` and ``axi_rst_n``
are low from the start for their minimum lengths (16 ``clk`` cycles, which
hold 8 ``axi_clk`` cycles) and are released together. From then on the
outputs below are sampled at every falling edge of ``clk`` for 400 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Judged
   * - ``mci_ready``, ``egN_valid``, ``egN_sop``, ``egN_eop``
     - every cycle
   * - ``egN_link``
     - while ``egN_valid`` is 1
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - every cycle
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - while their valid is 1
   * - ``egN_data``, ``pb_out``, ``s_axi_rdata``, ``scan_out``
     - never, since they carry data

Within that window the bench polls STATUS until every partition is active,
reads ID, writes link 3 into subset 7 of block 2 and that subset and block
into group 5, and sends one cell of group 5. It expects ID = 0x4D435201 with
OKAY and four beats on ``eg2`` with link 3, start on the first and end on the
last. It keeps no scoreboard. The plusarg ``+no_core_reset`` leaves ``rst_n``
high throughout, which ``xcheck-bad`` uses.

Results
=======

The runs below were made on the working tree at commit 18fc369: the placed
netlists of both partitions (``make views``), and the top's DEF after its
global routing. The RTL is that of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 14 12 8 12

   * - Level
     - Netlist
     - Chains
     - Scan flops
     - Longest chain
     - Time
     - Result
   * - ``mcr_block``
     - ``build/mcr_block/placed.v``
     - 4
     - 15,190
     - 3,798
     - 7 s
     - pass
   * - ``mcr_ingress``
     - ``build/mcr_ingress/placed.v``
     - 2
     - 3,336
     - 1,668
     - 4 s
     - pass
   * - ``mcr_top``
     - written from ``build/mcr_top/placed.def``, with both partitions
     - 20
     - 66,374
     - 3,798
     - 16 s
     - pass

In the top, the ``clk`` chain holds 2,093 flops and the ``axi_clk`` chain 185.
The ingress chains hold 6 and 10 inverters that placement added, and both
come out true.

Each scan flush was also run on its two broken copies, made by
``tests/cases/scan_break.py`` on the flop halfway down the netlist, and failed
on each as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Fault
     - Report
   * - ``mcr_block``
     - SI tied low
     - chain 3 ends after 2983 flops at net _12044_, which reaches no scan
       input; 11392 scan flops on chains, 15190 in the netlist
   * - ``mcr_block``
     - SE tied low
     - chain 3: 44 of 44 bits wrong, first at cycle 3798 (x for 1)
   * - ``mcr_ingress``
     - SI tied low
     - chain 0 ends after 463 flops at net _01774_, which reaches no scan
       input; 1668 scan flops on chains, 3336 in the netlist
   * - ``mcr_ingress``
     - SE tied low
     - chain 0: 9 of 38 bits wrong, first at cycle 1668 (0 for 1)
   * - ``mcr_top``
     - SI tied low
     - chain 0 ends after 224 flops at net _01046_, which reaches no scan
       input; 64281 scan flops on chains, 66374 in the netlist
   * - ``mcr_top``
     - SE tied low
     - chain 0: 9 of 92 bits wrong, first at cycle 2093 (1 for 0)

The four-state check fails on the current RTL. The bench's own verdict is
clean (ID read at ``clk`` cycle 39 from the start, the cell's four beats on
``eg2`` by cycle 123, no unknown control output), but the simulator exits 1 because an
assertion of each block fails at the first clock edge::

    ERROR: rtl/mcr_block.sv:219: [ProcAssertFail] concurrent assertion failed
           Time: 1000  Scope: mcr_xcheck_tb.dut.u_block0

The three credit assertions of ``mcr_block`` are disabled on
``!rst_n || reset``, which is X until the top's reset pipeline has sampled
``rst_n``, so they are not disabled at that edge and ``credits_owed <= 64``
evaluates to X. With those assertions disabled on ``rst_n !== 1'b1 ||
reset !== 1'b0``, as the ingress's are, a scratch copy passes with exit code
0. The check stays listed as a miss until the RTL is changed.

Without the core reset (``make xcheck-bad``) the check fails as it must: 5,200
unknown samples, the first at ``clk`` cycle 16 on ``mci_ready`` and on
``egN_valid``, ``egN_sop`` and ``egN_eop`` of every block, and the cell does
not come through.

Not covered
===========

The flush is a zero-delay simulation without SDF, so shift timing and hold
are left to sign-off's shift mode. It does not tell a chain that mixes
``clk`` and ``axi_clk`` flops, since both clocks shift in phase. Capture mode
is not simulated. The top's netlist was taken before its clock tree and
routing, and the partitions' before theirs. The four-state check covers the
release of both resets together only. Each reset alone, in mid-traffic, is
left to the unit testbench.
