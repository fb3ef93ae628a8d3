==============
Project checks
==============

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
   * - route check
     - The router's DRC reports, the final setup and hold slack at each
       corner and the wiring of the final layout are clean, or each miss is
       listed in ``signoff/pending``.
     - ``make mcr_block-route-check`` (also ``mcr_ingress``, ``mcr_top``)
     - a violation, a negative slack or an unrouted net that is not listed,
       a listed item that no longer fails, a missing or unreadable report,
       reports of different runs
   * - route check, bad input
     - The route check fails on crafted reports and passes once their
       misses are listed.
     - ``make route-check-bad``
     - a crafted case that passes, or fails for another reason
   * - equivalence
     - The last netlist of a level's flow is proved equal to the level's
       RTL, with ``scan_en`` held at 0.
     - ``make mcr_block-equivalence`` (also ``mcr_ingress``, ``mcr_top``)
     - any answer of the equivalence checker but a proof, a missing
       netlist, a reference that cannot be written
   * - equivalence, bad input
     - The check fails on a copy of the ingress netlist with one gate
       changed.
     - ``make equivalence-bad``
     - a changed netlist that passes, or fails for another reason
   * - clock spread
     - The clock arrivals at the port registers of every partition instance
       and at the top's station registers lie within 120 ps of each other,
       flat through both levels, at SS and FF.
     - ``make clock-spread``
     - a spread over 120 ps, a port without a register, a register that is
       not timed, a missing or unreadable file, a failed session
   * - clock spread, bad input
     - The spread check fails on crafted arrivals.
     - ``make clock-spread-bad``
     - a crafted case that passes, or fails for another reason
   * - SLVT share
     - At most 28% of the unit's cells are SLVT, counted in the routed
       layouts of the top, the four blocks and the ingress.
     - ``make slvt-share``
     - a share over 28%, a missing or unreadable layout, a cell of unknown
       class or threshold voltage
   * - SLVT share, bad input
     - The count fails on a crafted unit and on a block without cells.
     - ``make slvt-share-bad``
     - a crafted case that passes, or fails for another reason

The targets are in ``scripts/checks.mk``, and work folders and logs go to
``build/checks/``. The equivalence targets name the checker, so they are in
``tools/equivalence.mk``, and work in ``build/eq/``. The clock spread's flat
sessions run in the router, so that target is in ``tools/spread.mk``. It and
the SLVT share work in ``build/checks_spread/``.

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
single 1 at bit 24 + 3k. The pattern holds 32 bits and 3 more for each chain of
the level (38 bits in the ingress, 92 in the top). Bit i appears at
``scan_out`` after clock edge L + i of a chain of L flops, and every bit of the
pattern is compared. A chain one flop longer or shorter moves the single 1, two
crossed chains show each other's, and the flops start at X, so nothing earlier
can match.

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

The four-state check fails on the current RTL. The bench's verdict is clean
(ID read at ``clk`` cycle 39 from the start, the cell's four beats on ``eg2``
by cycle 123, no unknown control output), but the simulator exits 1 because
the assertion at line 219 of ``rtl/mcr_block.sv`` fails at the first clock
edge (time 1000) in ``mcr_xcheck_tb.dut.u_block0``, and likewise in each
block. The simulator's message is quoted in ``tools/README.rst``.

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

Route check
===========

Every level's flow ends with the router's DRC reports, timing reports at
both corners and the final layout in ``build/LEVEL/``.
``scripts/route_check.py`` reads them as the flow left them, without running
any stage, and judges the items below. An item that fails passes only where
``signoff/pending`` has a row with exactly its key, such as::

    flow.mcr_ingress.setup/SS  reason

A row of this kind under which nothing fails is stale and fails the check,
so the list stays current. Rows with other keys are left alone.

.. list-table::
   :header-rows: 1
   :widths: 14 24 36 26

   * - Item
     - Key
     - Read from
     - Fails when
   * - router DRC
     - ``flow.LEVEL.route_drc``
     - ``route_drc.rpt`` of the last detailed route, and in the partitions
       also ``final_drc.rpt``, the router's check of the filled final layout
     - either report lists a violation
   * - setup
     - ``flow.LEVEL.setup/CORNER``
     - ``final_timing.rpt`` (partitions), ``final_setup.rpt`` (top)
     - the worst slack at that corner is negative
   * - hold
     - ``flow.LEVEL.hold/CORNER``
     - ``final_hold.slow.rpt`` and ``final_hold.fast.rpt`` (partitions),
       ``final_hold_ss.rpt`` and ``final_hold_ff.rpt`` (top)
     - the worst slack at that corner is negative
   * - unrouted nets
     - ``flow.LEVEL.unrouted``
     - ``final.def``
     - a net with two or more connections has no wiring

CORNER is ``SS`` or ``FF``, taken from the corner that each reported path
names (``slow`` and ``ss`` read as SS, ``fast`` and ``ff`` as FF). Only the
corners that a report holds are judged. The partitions' setup report gives
the worst paths over both corners, and so far all of them are at SS.

The check also fails on a missing report, a line of a DRC report that is not
part of a violation, a slack without its corner or endpoint, a timing report
without any path, a layout without a closed ``NETS`` section, and a timing
report or layout that is older than the router's DRC report, which would mix
two runs.

Bad input
---------

``tests/cases/bad/route/`` holds crafted reports of ``mcr_block``: one short
on M3, a setup path at -3.2 ps at SS, hold at +2.0 ps at SS and -1.5 ps at
FF, and a layout with one two-pin net that has no wiring. ``make
route-check-bad`` copies them to ``build/checks/route_bad/`` and runs the
check five times.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome, as required
   * - pending list with a row for hold at SS and none for the misses
     - fails on the four misses and the stale row
   * - pending list with a row for each of the four misses
     - passes, with four items listed
   * - a DRC report that does not exist
     - fails, report missing
   * - a DRC report with a summary line
     - fails, line not understood
   * - a DRC report one minute newer than the rest
     - fails, reports older than the router's DRC report

Results
-------

The check was run on the working tree at commit 90f6236, with the layouts of
runs ``block_11`` and ``ingress_10`` and the top's clean rebuild on the
current partition views.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 12 18 16

   * - Level
     - Router violations
     - Setup SS
     - Hold SS
     - Hold FF
     - Unrouted nets
     - Result
   * - ``mcr_block``
     - 0 and 0
     - 0.1 ps
     - 4.3 ps
     - 1.7 ps
     - 0 of 57,045
     - pass
   * - ``mcr_ingress``
     - 1 and 1
     - -14.5 ps
     - -11.3 ps
     - -8.6 ps
     - 0 of 20,186
     - fail, 4 items
   * - ``mcr_top``
     - 0
     - -4.1 ps
     - 16.7 ps
     - 0.9 ps
     - 0 of 28,247
     - fail, 1 item

The ingress fails on four items that ``signoff/pending`` does not yet list
under these keys. The router's violation in both reports is the V5 cut
spacing marker on the feedthrough net ``pbf_out[155]`` that sign-off lists
under a separate key. Every setup and hold path of the ingress's final reports
is a feedthrough from ``pbf_in`` to ``pbf_out``. The final report times it
against both port budgets, while the ECO stage keeps it out of repair
because sign-off's window there is wider. The ECO stage's report, without
the feedthrough, ends at 8.4 ps of setup slack. The top's rebuild misses
setup by 4.1 ps at the bridge's ``u_core.answer_rdata[28]`` register. On
the earlier routed top of run ``top_14`` the check passed (setup 5.1 ps,
hold 15.8 ps and 4.9 ps, no violation, 0 of 30,430 nets unrouted).

Not covered
-----------

A net counts as routed once it has any wiring, so an open inside a routed
net is left to sign-off's routing check. The slack is the flow's own, on its
extraction and with its constraints, and only the paths that the reports
list are read, which hold the worst of each path group. Antenna reports are
not read.

Equivalence
===========

The last netlist of each level's flow (``build/LEVEL/final.v``, with its
scan chains stitched, fill and tap cells) is proved equal to the RTL that
``designs/LEVEL.json`` lists. The check runs in four steps.

1. Synthesis writes the RTL as a reference of word-level cells, with the
   cell and macro Liberty. The SRAM macros stay boxes that are compared at
   their pins, and at the top so do ``mcr_ingress`` and ``mcr_block``. The
   ``scan_out`` port is left out.
2. ``scripts/netlist_copy.py`` copies the netlist without its fill, tap and
   decap cells, which have no function in the Liberty, and turns
   ``scan_out`` into a wire.
3. The job is written from the level's clock ports in its design file.
4. The equivalence checker runs in the resolved ``build/eq/LEVEL/`` folder
   with its inputs in ``in/``, because it refuses a path through the
   ``build`` link. Only exit code 0 passes.

The proof holds ``scan_en`` at 0, so the scan multiplexers and the chains
are left to the scan flush. Registers need not pair one for one, and the
netlist may power up in any state, which must then act as some state of the
RTL. An unknown value in the reference (the default of a full case) must be
matched whatever it holds. The partitions have one clock (``clk``), and the
top two (``clk`` and ``axi_clk``), so at the top the guard against pulses on
clocks and resets that the RTL lacks is turned off. Nothing is dropped or
taken by default beyond the physical cells above.

Results
-------

The runs were made on the working tree at commit 90f6236 with the netlists
of runs ``block_11`` and ``ingress_10`` and of the top's rebuild, at four
threads.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 14 26

   * - Level
     - Cells compared
     - Boxes
     - Time
     - Result
   * - ``mcr_block``
     - 54,359
     - 19 SRAM macros
     - 50 s
     - equivalent
   * - ``mcr_ingress``
     - 17,664
     - 12 SRAM macros
     - 5 s
     - equivalent
   * - ``mcr_top``
     - 21,132
     - 5 partitions
     - 2 s
     - equivalent

The cells are those of the netlist copy. Fill and tap cells (232,876 in the
block, 127,082 in the ingress, 1,285,272 in the top) were taken out. The
reference and the copy take a few seconds more. The top's netlist of run
``top_14`` (23,315 cells), those of two earlier rounds of the rebuild and
one written from a placed layout of the rebuild (``placed.def``) were also
proved equivalent, in 2 s each.

``make equivalence-bad`` copies the ingress netlist with its first ``AND2x2``
changed to ``OR2x2`` (instance ``_11673_``). The check fails on it as not
equivalent in 4 s, at the write enable of ``u_staging.g_word[0].u_rf.u_macro``.

Not covered
-----------

At the top, with the pulse guard off, a glitch that the netlist adds on a
clock, a reset or a path between ``clk`` and ``axi_clk`` is not looked for.
Those paths start and end in the AXI bridge, and their timing is left to
sign-off. In the partitions the guard is on, as a best-effort check. The
test-mode logic (scan inputs, the clock gates' SE pins) is not compared.
Each partition is proved in a separate run, so at the top it is trusted at its
pins, and the SRAM macros everywhere. The check reads the netlist as the
flow left it and does not run the flow.

Clock spread
============

The specification bounds the clock arrivals at the port and station
registers to a spread of 120 ps through both levels. Sign-off times each
level alone, so ``make clock-spread`` measures the spread on the flat unit.

The port registers of a partition are found in its routed netlist by
``scripts/port_registers.tcl``. For each input port they are the flops whose
D pin it reaches through combinational cells, and for each output port the
flops that drive it through combinational cells. ``clk``, the scan ports and
the passing-bus feedthrough (``pbf_in``, ``pbf_out``) have no port register
and are left out. Every other port of both partitions has exactly one. The
station registers are all flops of the top's ``u_db_station``,
``u_cr_station``, ``u_pb_stage1`` and ``u_pb_stage2``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Instance
     - Registers
     - Source
   * - ``u_ingress``
     - 1,247
     - 596 input and 651 output ports
   * - ``u_block0`` to ``u_block3``
     - 1,223 each
     - 667 input and 556 output ports
   * - ``u_db_station``
     - 615
     - ``db_valid``, ``db_beat``, ``db_data``, ``db_enable``, ``db_subset``
   * - ``u_cr_station``
     - 4
     - one credit a block
   * - ``u_pb_stage1``, ``u_pb_stage2``
     - 576 each
     - the passing bus

``scripts/clock_spread.tcl`` loads the unit flat through
``scripts/flat_open.tcl`` (the routed netlist and extracted parasitics of
every level, each partition's at each of its instances, and the top's
functional constraints), one corner a session. It writes the late rising
arrival of ``clk`` at the clock pin of each register, propagated from the
``clk`` port and with the 5% late derate of the constraints.
``scripts/clock_spread.py`` takes the spread as the latest minus the earliest
arrival over all 7,910 registers, at SS and at FF. Every one of them is on
``clk``. The AXI bridge's registers are reported but not judged, since the
bus plan has no station in the bridge, so no ``axi_clk`` register counts.

The check fails on a spread over 120 ps at either corner, a partition port
without a register, a listed register that the flat session does not time or
that has no clock, a station with fewer registers than its bus has bits, a
missing or cut-short file, a line that cannot be read, a missing corner and a
session that fails. It writes ``build/checks/clock_spread.txt`` with the
earliest, latest and mean arrival of each instance and the five earliest and
latest registers, and keeps its work files in ``build/checks_spread/run/``.

``tests/cases/clock_spread/`` holds crafted register lists (three a block, two
in the ingress) and arrivals. ``make clock-spread-bad`` requires the crafted
set to pass as it stands (100 ps at SS, 60 ps at FF) and to fail in each case
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case at FF
     - Outcome, as required
   * - ``u_pb_stage2`` 130 ps after the earliest register
     - fails, spread 130.0 ps over 120 ps
   * - an empty file
     - fails, no corner and mode header
   * - one register of ``u_block2`` left out
     - fails, 1 of 3 port registers not timed

Results
-------

The run was made on the working tree at commit 90f6236, with the layouts of
runs ``block_11`` and ``ingress_10`` and the top's rebuild on the current
partition views. It took 30 s.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 14 16

   * - Corner
     - Earliest
     - Latest
     - Spread
     - Result
   * - SS
     - 635.5 ps, ``u_pb_stage2``
     - 746.0 ps, ``u_block2`` bus input
     - 110.5 ps
     - pass
   * - FF
     - 404.3 ps, ``u_db_station``
     - 448.0 ps, ``u_block1`` and ``u_block2`` egress
     - 43.7 ps
     - pass

At SS the blocks' port registers lie between 706.3 ps (``u_block0``) and
746.0 ps (``u_block2``), the ingress's between 699.1 and 714.5 ps, and the
stations between 635.5 and 698.2 ps. ``u_pb_stage2`` is 47 ps earlier than
any other station. On the earlier routed top of run ``top_14`` the same
check gave 93.8 ps at SS.

Not covered
-----------

Only late arrivals are compared, so the spread holds the late derate
(about 5% of each arrival) but no early against late variation. The typical
corner and the shift mode are not run. Both corners read the one extraction
of each level.

SLVT share
==========

The specification allows SLVT on at most 28% of the unit's cells.
``scripts/slvt_share.py`` counts the components of each level's routed layout
(``build/LEVEL/final.def``), and takes each partition as many times as the
top's layout places it (the block four times). A component counts as a cell
when its LEF class is ``CORE``, tie cells included, which are the standard
cells with a function. Fill and decap (``CORE SPACER``) and taps (``CORE
WELLTAP``) are physical only and are left out, as are the SRAM macros and the
partitions. The taps are all LVT, so counting them would lower the share. A
cell is SLVT when its name ends in ``_ASAP7_75t_SL``. The limit binds the share
of the whole unit, and a level above 28% on its own is noted in the report.

The check fails on a share over 28%, a missing DEF or LEF, a component count
that differs from the ``COMPONENTS`` header, a master that no LEF names, a
cell without a threshold voltage in its name, a level without cells, and a
partition that the top does not place or that has no DEF. ``make slvt-share``
writes ``build/checks/slvt_share.txt``.

``tests/cases/slvt/`` holds a crafted top and block with three SLVT cells in
ten at each level, beside SLVT fill and taps, and a block without cells.
``make slvt-share-bad`` requires the first to fail at 30.0% and the second to
fail with no standard cells.

Results
-------

The run was made on the same layouts as the clock spread, in 5 s.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 14 14 14

   * - Level
     - Copies
     - Cells
     - SLVT
     - Share
     - Taps
   * - ``mcr_top``
     - 1
     - 21,127
     - 6,407
     - 30.3%
     - 10,756
   * - ``mcr_block``
     - 4
     - 54,340
     - 3,884
     - 7.1%
     - 4,282
   * - ``mcr_ingress``
     - 1
     - 17,652
     - 2,164
     - 12.3%
     - 3,933
   * - unit
     -
     - 256,139
     - 24,107
     - 9.4%
     -

The unit passes at 9.4%. The top alone is at 30.3%. Of its 6,407 SLVT
cells, about 5,000 are buffers, inverters and delay cells, and 1,181 are
scan flops.
