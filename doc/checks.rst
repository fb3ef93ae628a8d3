==============
Project checks
==============

Every flop of the unit is an ASAP7 scan flop (``SDFH``), and every clock gate
is an ASAP7 ICG with its SE pin on ``scan_en``. The chains are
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
     - Every chain of a level's final netlist carries a known pattern from
       ``scan_in`` to ``scan_out`` in exactly its length, true or inverted as
       the netlist says, and the chains hold every scan flop of the level.
     - ``make scan-flush LEVEL=mcr_block`` (also ``mcr_ingress``,
       ``mcr_top``)
     - a chain that breaks, forks, loops or ends on another ``scan_out``, a
       wrong or unknown bit, a chain total short of the scan flops, a flop
       without scan, a missing netlist or cell model, a netlist line that
       cannot be read, a simulator error, a run past 20 minutes
   * - scan flush, bad input
     - The scan flush fails on three broken copies of the level's final
       netlist.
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
     - The router's DRC reports, every failing endpoint at each corner and
       the wiring of the final layout are clean, or each miss is listed in
       ``signoff/pending`` by a row that names its endpoint and figure.
     - ``make mcr_block-route-check`` (also ``mcr_ingress``, ``mcr_top``)
     - a violation, a negative slack or an unrouted net that is not listed,
       a failing endpoint that its row does not name, a figure more than
       0.5 ps off its row's, a listed item that no longer fails, a missing or
       unreadable report, reports of different runs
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

``scripts/scan_flush.py`` reads the final netlist and traces each chain
from its ``scan_in`` bit. A chain goes through buffers and inverters to the
next SI pin, on from that flop's QN, and through a partition along the
partition's own chain, until it reaches a ``scan_out`` bit. Exactly one scan
input must be reached from each net. The scan flops have only QN, so each
flop inverts, and the output is expected inverted where the flops and
inverters of a chain add up to an odd count. Each partition's netlist is
``build/LEVEL/final.v``, written by the finish stage. The netlist of
``mcr_top`` is written from its ``final.def`` (``scripts/def_netlist.tcl``),
and the partitions' final netlists are read with it, so its twenty chains are
flushed through all five partition instances.

The cells are modelled from the kit's Liberty (TT, LVT, RVT and SLVT) by
yosys ``read_liberty``. That reader skips the clock gates, whose model is
``scripts/icg_cells.v``. Every other ICG size and threshold in the netlist
(the repairs resize some) is modelled as that gate. The SRAM macros enter as empty shells from their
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

The runs below were made by ``make signoff`` on a clean checkout of commit
e045ac3, which rebuilt block_39, ingress_22 and top_79 with the DEF and GDS
files of release 1.1, byte for byte. Times are those of the same checks run
alone on the same netlists.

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
     - ``build/mcr_block/final.v``
     - 4
     - 15,190
     - 3,798
     - 10 s
     - pass
   * - ``mcr_ingress``
     - ``build/mcr_ingress/final.v``
     - 2
     - 3,865
     - 1,933
     - 4 s
     - pass
   * - ``mcr_top``
     - written from ``build/mcr_top/final.def``, with both partitions
     - 20
     - 66,903
     - 3,798
     - 52 s
     - pass

In the top, the ``clk`` chain holds 2,093 flops and the ``axi_clk`` chain 185.
The chains hold between 0 and 12 inverters that the flow added.

Each scan flush was also run on three broken copies of its final netlist,
made by ``tests/cases/scan_break.py``, and failed on each as follows. The
first two change the flop halfway down the netlist. The third ties low the
input of the first buffer, by name, that drives scan-flop SE pins and is not
in the level's placed netlist, so that a flush of the placed netlist cannot
see it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Fault
     - Report
   * - ``mcr_block``
     - SI tied low
     - chain 3 ends after 2995 flops at net _12044_, which reaches no scan
       input; 11392 scan flops on chains, 15190 in the netlist
   * - ``mcr_block``
     - SE tied low
     - chain 3: 44 of 44 bits wrong, first at cycle 3798 (x for 1)
   * - ``mcr_block``
     - ``rebuffer29901`` input tied low
     - chain 2: 44 of 44 bits wrong, first at cycle 3797 (x for 0)
   * - ``mcr_ingress``
     - SI tied low
     - chain 0 ends after 1535 flops at net _02376_, which reaches no scan
       input; 1933 scan flops on chains, 3865 in the netlist
   * - ``mcr_ingress``
     - SE tied low
     - chain 0: 29 of 38 bits wrong, first at cycle 1933 (1 for 0)
   * - ``mcr_ingress``
     - ``load_slew11802`` input tied low
     - chain 1: 38 of 38 bits wrong, first at cycle 1933 (x for 0)
   * - ``mcr_top``
     - SI tied low
     - chain 0 ends after 306 flops at net _01017_, which reaches no scan
       input; 64810 scan flops on chains, 66903 in the netlist
   * - ``mcr_top``
     - SE tied low
     - chain 0: 9 of 92 bits wrong, first at cycle 2093 (1 for 0)
   * - ``mcr_top``
     - ``hold15444`` input tied low
     - chain 0: 9 of 92 bits wrong, first at cycle 2093 (1 for 0)

The four-state check passes. ID reads 0x4D435201 with OKAY at ``clk`` cycle
39 from the start, the cell's four beats leave on ``eg2`` by cycle 124, and
no control output is unknown in the 400 cycles. Without the core reset
(``make xcheck-bad``) the check fails as it must: 5,200 unknown samples, the
first at ``clk`` cycle 16 on ``mci_ready`` and on ``egN_valid``, ``egN_sop``
and ``egN_eop`` of every block, and the cell does not come through.

Not covered
===========

The flush is a zero-delay simulation without SDF, so shift timing and hold
are left to sign-off's shift mode. It does not tell a chain that mixes
``clk`` and ``axi_clk`` flops, since both clocks shift in phase. Capture mode
is not simulated. The four-state check runs the RTL, not a netlist, and
covers the release of both resets together only. Each reset alone, in
mid-traffic, is left to the unit testbench.

Route check
===========

Every level's flow ends with the router's DRC reports, timing reports at
both corners, a list of every failing endpoint and the final layout in
``build/LEVEL/``. The finish stage writes the list, ``final_failing.rpt``,
with one section for setup and one for hold at each corner, each holding
every endpoint whose slack is negative. ``scripts/route_check.py`` reads them
as the flow left them, without running any stage, and judges the items
below. An item that fails passes only where ``signoff/pending`` has a row
with its key that names what fails and its figure::

    flow.mcr_ingress.setup/SS  -10.8 ps at pbf_out[*], reason
    flow.mcr_block.route_drc  3 violations, reason

A slack row begins with the worst slack and the endpoint it names: a pin, an
instance (any of its pins) or a bus as ``name[*]``. The item then passes as
listed only if every failing endpoint of that check and corner is named and
the worst slack is within 0.5 ps of the row's figure, either way. A DRC or
unrouted row begins with its count, which must equal the count found. A row
of this kind under which nothing fails is stale and fails the check, so the
list stays current. Rows with other keys are left alone.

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
     - ``final_failing.rpt``, checked against ``final_timing.rpt``
       (partitions) or ``final_setup.rpt`` (top)
     - an endpoint's slack at that corner is negative
   * - hold
     - ``flow.LEVEL.hold/CORNER``
     - ``final_failing.rpt``, checked against ``final_hold.slow.rpt`` and
       ``final_hold.fast.rpt`` (partitions) or ``final_hold_ss.rpt`` and
       ``final_hold_ff.rpt`` (top)
     - an endpoint's slack at that corner is negative
   * - unrouted nets
     - ``flow.LEVEL.unrouted``
     - ``final.def``
     - a net with two or more connections has no wiring

CORNER is ``SS`` or ``FF`` (``slow`` and ``ss`` read as SS, ``fast`` and
``ff`` as FF), and both corners are judged for setup and hold. The worst
negative slack of each corner in the full reports must appear in the list,
so a list that lost a corner or a path fails the check.

The check also fails on a missing report, a line of a DRC report or of the
list that it does not know, a slack without its corner or endpoint, a timing
report without any path, a row that does not begin with its figure, a layout
without a closed ``NETS`` section, and a report or layout that is older than
the router's DRC report, which would mix two runs.

Bad input
---------

``tests/cases/bad/route/`` holds crafted reports of ``mcr_block``: one short
on M3, a setup path at -3.2 ps at SS, hold at +2.0 ps at SS and -1.5 ps at
FF, their failing-endpoint list, a layout with one two-pin net that has no
wiring, and variants of these. ``make route-check-bad`` copies them to
``build/checks/route_bad/`` and runs the check ten times.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome, as required
   * - pending list with a row for hold at SS and none for the misses
     - fails on the four misses and the stale row
   * - pending list with a row for each of the four misses, with their
       figures and endpoints
     - passes, with four items listed
   * - the setup miss at -150 ps at ``u_egress.beat[1]``, the net wired,
       judged against the project's own ``signoff/pending``
     - fails, a failing endpoint that ``flow.mcr_block.setup/SS`` does not
       name
   * - the setup miss at -4.0 ps under its row of -3.2 ps
     - fails, more than 0.5 ps past the row's figure
   * - a row of -6.0 ps over the miss of -3.2 ps
     - fails, stale figure
   * - a list without its section for hold at FF
     - fails, hold/FF not listed
   * - a DRC report that does not exist
     - fails, report missing
   * - a DRC report with a summary line
     - fails, line not understood
   * - a DRC report one minute newer than the rest
     - fails, reports older than the router's DRC report

Results
-------

The check was run by ``make signoff`` on a clean checkout of commit e045ac3,
on block_39, ingress_22 and top_79 as it rebuilt them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Level
     - Router violations
     - Setup SS
     - Hold SS
     - Hold FF
     - Unrouted nets
     - Result
   * - ``mcr_block``
     - 0 and 0
     - -1.0 ps, 4 endpoints, listed
     - none failing
     - -0.5 ps, 1 endpoint, listed
     - 0 of 56,009
     - pass
   * - ``mcr_ingress``
     - 0 and 0
     - -10.8 ps, 576 endpoints, listed
     - -10.9 ps, 576 endpoints, listed
     - -8.9 ps, 576 endpoints, listed
     - 0 of 20,072
     - pass
   * - ``mcr_top``
     - 0
     - none failing
     - none failing
     - none failing
     - 0 of 27,262
     - pass

Every failing endpoint in both partitions is a ``pbf_out`` bit of the
passing-bus feedthrough, which the router's timer reads narrower than
sign-off. Sign-off's whole runs meet setup and hold on it (the ``flow.*``
rows of ``signoff/pending`` give the figures). No endpoint fails setup at FF.

Not covered
-----------

A net counts as routed once it has any wiring, so an open inside a routed
net is left to sign-off's routing check. The slack is the flow's own, on its
extraction and with its constraints. Antenna reports are not read.

The floorplan check and the flat timing summary hold their rows in the same
way. A ``check_floorplan.LEVEL.ITEM`` row passes a failure only where its
reason begins with the failure's own text, and a ``flat.mcr_top.*`` row names
the worst slack and endpoint, or the count of unconstrained endpoints, as
above. ``make check-bad`` and ``make flat-rows-bad`` show each failing on a
row that gives another figure or endpoint.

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

The runs were made by ``make signoff`` on a clean checkout of commit e045ac3,
on the final netlists of block_39, ingress_22 and top_79, at four threads.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 14 26

   * - Level
     - Standard cells
     - Boxes
     - Time
     - Result
   * - ``mcr_block``
     - 53,306
     - 19 SRAM macros
     - 37 s
     - equivalent
   * - ``mcr_ingress``
     - 17,538
     - 12 SRAM macros
     - 4 s
     - equivalent
   * - ``mcr_top``
     - 20,142
     - 5 partitions
     - 1 s
     - equivalent

The cells are the routed layout's standard cells, as the SLVT share counts
them. Fill and tap cells (234,602 in the block) were taken out of the copy.
The reference and the copy take a few seconds more.

``make equivalence-bad`` copies the ingress netlist with its first ``AND2x2``
changed to ``OR2x2``. The check fails on it as not equivalent in 3 s.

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

The run was made by ``make signoff`` on a clean checkout of commit e045ac3,
on block_39, ingress_22 and top_79.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 14 16

   * - Corner
     - Earliest
     - Latest
     - Spread
     - Result
   * - SS
     - 588.3 ps, ``u_pb_stage2``
     - 629.6 ps, ``u_ingress`` bus output
     - 41.3 ps
     - pass
   * - FF
     - 355.3 ps
     - 382.7 ps
     - 27.4 ps
     - pass

At SS the blocks' port registers lie between 598.7 ps (``u_block3``) and
625.6 ps (``u_block1``), the ingress's between 611.8 and 629.6 ps, and the
stations between 588.3 and 605.8 ps.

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

The run was made on the same layouts as the clock spread.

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
     - 20,142
     - 7,994
     - 39.7%
     - 10,756
   * - ``mcr_block``
     - 4
     - 53,306
     - 3,773
     - 7.1%
     - 4,282
   * - ``mcr_ingress``
     - 1
     - 17,538
     - 1,484
     - 8.5%
     - 2,790
   * - unit
     -
     - 250,904
     - 24,570
     - 9.8%
     -

The unit passes at 9.8%. The top alone is at 39.7%, and 609 of its 2,278
flops are SLVT.
