========
Coverage
========

The unit's RTL is held to line and branch coverage over the twelve runs of the
testbench. The bar comes from the requirements (Verification and sign-off):
all runs together must reach 90% of the RTL's lines and 90% of its branches.
A branch is each arm of an ``if`` and of a ``?:``, and each case item. A
module counts once however many instances it has, so the four blocks count as
one ``mcr_block``.

Measurement
===========

Coverage is measured by sign-off's coverage check. It builds the testbench in
Verilator with line coverage, which also gives the branch points, runs every
run that the level's design description lists, merges the data of all runs,
and counts only the RTL files of that description. The testbench and the
models of the SRAMs and the kit cells are not counted. A run that fails, data
that cannot be read and a pragma that switches coverage off all fail the
check.

The partitions have no testbench of their own. Their design descriptions name
the top's testbench with the partition as an instance in it, so every level
is measured over the same twelve runs and counts its own RTL. The top's
figures therefore cover all the RTL of the unit, and CI measures the top
alone::

    make coverage

which runs ``signoff run signoff/mcr_top.toml --only coverage`` and fails when
either figure is under the bar. The points that were not reached are listed
in ``build/coverage/mcr_top/coverage/uncovered.txt``. A whole sign-off run
measures every level.

Results
=======

The figures below come from the whole sign-off runs of the final layouts of
release 1.1: block_39 (commit 635254c), ingress_22 (commit b551461) and
top_79 (commit e402afe), recorded in the run record Whole sign-off runs.
Each ran the RTL and testbench of the current sources, which include the two
additions to the ``tables`` run described under Unreached code and the later
tests that reach the mutants that had survived. The coverage figures equal
those first measured on the RTL of commit 90f6236.

===========  ==========  ====================  ====================
Level        Run         Lines                 Branches
===========  ==========  ====================  ====================
mcr_top      top_79      926 of 926 (100%)     350 of 351 (99.7%)
mcr_ingress  ingress_22  433 of 433 (100%)     138 of 139 (99.3%)
mcr_block    block_39    346 of 346 (100%)     133 of 133 (100%)
===========  ==========  ====================  ====================

One ``make signoff`` on a clean checkout of commit b7e9b0c, whose RTL and
testbench are those of the runs above, ran the whole sign-off run of every
level again. Both partitions ended in SIGNOFF PASS and the top in SIGNOFF
OPEN on its IR rows alone, so coverage, the mutant check and gate-level
simulation passed at every level there too. Its run record gives the verdicts
only, so the figures here are those of the whole runs above.

Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the twelve runs against each. A mutant is caught when
a run fails or hangs. The bars are 85% and 70%.

===========  ==========  ====================  ====================
Level        Run         All modules           Control logic
===========  ==========  ====================  ====================
mcr_top      top_79      29 of 30 (96.7%)      18 of 20 (90.0%)
mcr_ingress  ingress_22  30 of 30 (100%)       20 of 20 (100%)
mcr_block    block_39    30 of 30 (100%)       20 of 20 (100%)
===========  ==========  ====================  ====================

Each level draws from its own RTL, and the top's draw covers the RTL of the
whole unit. The three mutants that survive at the top are 15 (the reset value
of ``db_enable`` bit 0 in ``mcr_ingress_issue``), 107 (``pending_index`` of
block 3's ``mcr_block_subset`` loaded in every cycle) and 108 (the reset of
one reference count in block 3's ``mcr_block_refcount`` lost). None of them
changes what the ports show, and the testbench's description (Testbench,
Known misses) gives the path that masks each.

Gate-level simulation
=====================

Sign-off runs the twelve runs on the synthesized and on the routed netlist of
each level, each from three random start states and from all ones, with the
kit's cells and no delays. All 24 items pass at every level in the whole runs
above. A level's own netlist runs with the other levels as RTL, so the top's
runs take the top's netlist with the RTL of the partitions, and each
partition's runs take that partition's netlist inside the RTL of the rest.

Exclusions
==========

Nothing is excluded. No sign-off configuration has a ``[[coverage.exclude]]``
entry, and the RTL has no pragma that switches coverage off.

Unreached code
==============

Before the additions, the top reached 924 of 926 lines (99.8%) and 348 of
351 branches (99.1%). Three points were missed, and two of them are now
reached by the ``tables`` run:

* The read of GROUP_HIGH for an entry with an uncorrectable error, which
  returns the raw bitmap bits with SLVERR (``mcr_ingress_config``). The run
  now reads both words of such an entry and checks their raw data.
* The wait counter of a configuration access that finds a lookup in its cycle
  (``mcr_ingress_group_table``). Whole cells ask for one lookup every four
  cycles, and the accesses of the run always arrived between them. The run
  now sends 64 start beats in a row, each of which opens a cell and asks for a
  lookup, and reads and writes the group table during them, so that every
  access waits its three cycles and then takes the table.

One branch stays unreached, and no input can reach it. In
``mcr_ingress_group_table``, the implied ``else`` of
``access_wait != 2'd3`` would hold the counter at 3 while an access still
waits. An access that has waited three cycles raises ``steal``, which takes
the grant from the lookup, so the access is granted in that same cycle and
the counter returns to 0. The arm keeps the counter from wrapping. It is
counted at the top and at the ingress, and both stay above the bar with it.

Run time
========

The twelve runs take about 29,100 ``clk`` cycles together (Testbench, Runs).
In the whole runs above, sign-off's bench check timed them at 26.9 s at the
top, 27.8 s for the block and 23.7 s for the ingress, against the 40 s that
sign-off allows.

Not run
=======

CI measures coverage at the top alone and runs the mutant check at every
level on every landing. Gate-level simulation runs only in a whole sign-off
run. No simulation with cell or wire delays was run, and no testbench run
takes the routed netlists of the partitions and the top together. Coverage and
mutants are measured on the RTL only. Toggle coverage is not measured,
because sign-off applies it only to emitted Verilog and to RTL without
procedures or branches.
