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

The figures below were measured on the RTL of commit 90f6236, with the
testbench that includes the two additions to the ``tables`` run described
under Unreached code.

===========  ====================  ====================  ==========
Level        Lines                 Branches              Check time
===========  ====================  ====================  ==========
mcr_top      926 of 926 (100%)     350 of 351 (99.7%)    376 s
mcr_ingress  433 of 433 (100%)     138 of 139 (99.3%)    250 s
mcr_block    346 of 346 (100%)     133 of 133 (100%)     237 s
===========  ====================  ====================  ==========

The check times are wall-clock times with four cores on a shared machine.
Most of each is the build, which takes about five minutes at the top with
coverage, against under one minute without it.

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

The two additions lengthen the ``tables`` run from 2,184 to 2,270 ``clk``
cycles in Verilator, 0.3% of all runs together. Sign-off's bench check timed
the twelve runs at the top, twice each way and alternately, at 26.2 s and
30.8 s before and 31.3 s and 24.4 s after. The spread comes from the load of
the shared machine and hides the change, and every run stayed under the 40 s
that sign-off allows. All runs passed at every level after the change.

Not run
=======

The mutant check and the gate-level simulations have not been run since the
testbench change. Toggle coverage is not measured, because sign-off applies
it only to emitted Verilog and to RTL without procedures or branches.
