Whole sign-off runs
===================

Release 1.0 was judged by one ``make signoff`` on a clean checkout of commit
fd62b28. It rebuilt every level from the sources to GDS, ran the sign-off
command whole at each level, one after another, and then the project's
checks. It took 6,509 s on 15 cores, alongside a CI run of the same commit,
and its 33 steps passed, since an OPEN verdict is not a failed step. No
level reached SIGNOFF PASS, so no run was made with ``--release``.

============  ==========  =======  ==============================  ========
Level         Layout      Verdict  Open                            Time
============  ==========  =======  ==============================  ========
mcr_block     block_11    OPEN     ir                              31 min
mcr_ingress   ingress_10  OPEN     routing, ir, goals              11 min
mcr_top       top_45      OPEN     ir, slack, clocks, electrical,  47 min
                                   levels
============  ==========  =======  ==============================  ========

Top_45 is top_41 with the finish stage's V6 supply cuts spaced to the deck's
45 nm, and with the bumps of the sign-off configuration on a 40 um pitch.
The rebuilt partitions equal block_11 and ingress_10. The command's record
check held every level's main figures to ``runs/signoff.csv``, written by
the first runs of these layouts with ``--record``. The lock check read N/A
in the checkout, which has no reference folder beside it, and is run in CI.
The testbench, mutants, coverage, gate-level simulation, equivalence, LVS and
DRC passed at every level.

The project's checks in the same run all passed: the top's IR check (1.82%
on VDD and 1.79% on VSS), the four-state check, the scan flush of every
level, the route check and equivalence of every level, flat timing (run
record Flat timing of the unit), the clock spread, the SLVT share and the bus
plan, each also on its bad input.

mcr_block
---------

::

    PASS  slack        36 of 36 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 1639 s
    OPEN  ir           0 of 2 items passed, 1441 s
            fail drop/VDD: 1.9629 % (at most 0.5), 13.7 mV at clkbuf_leaf_262_clk (62.91, 49.95) [open: ...]
            fail drop/VSS: 1.6487 % (at most 0.5), 11.5 mV at clkbuf_leaf_178_clk (42.876, 167.4) [open: ...]
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=41077 die_area_um2=24400 core_area_um2=23064 cell_area_um2=9636.9
      power_mw=252.99 setup_slack_ns=0.005136 hold_slack_ns=0.004632 timed_endpoints=69082
    SIGNOFF OPEN mcr_block (not signed off): 27 passed; open: ir

The IR drop and the trials of denser straps are in the run records Block IR
drop and the M5 strap pitch and Block IR drop at the channel ends and over
the register files.

mcr_ingress
-----------

::

    OPEN  routing      5 of 6 items passed, 280 s
            fail rules/Lef58CutSpacingTable/V5: 1 ... pbf_out[155] at 18.444 84.912 um [open: ...]
    OPEN  ir           0 of 2 items passed, 648 s
            fail drop/VDD: 1.6821 % (at most 0.5), 11.8 mV at u_staging.g_word[3].u_rf.u_macro (37.34, 44.208) [open: ...]
            fail drop/VSS: 1.6489 % (at most 0.5), 11.5 mV at u_staging.g_word[5].u_rf.u_macro (37.34, 72.336) [open: ...]
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 13064 (at most 11500) [open: ...]
    figures: synth_cells=10890 die_area_um2=13064 core_area_um2=11888 cell_area_um2=2711.3
      power_mw=136.99 setup_slack_ns=0.015333 hold_slack_ns=0.009714 timed_endpoints=19616
    SIGNOFF OPEN mcr_ingress (not signed off): 25 passed; open: routing, ir, goals

The trial outline at the die-area goal is in the run record Ingress outline
at the die-area goal.

mcr_top
-------

::

    OPEN  electrical   11 of 13 items passed, 460 s
            fail slew/func/SS: 3 pins over; worst u_db_station.db_data_out[442]$_DFF_P_/D 0.3324 ns (at most 0.32) [open: ...]
    OPEN  slack        33 of 36 items passed, 461 s
            fail setup/func/SS: -0.01686 ns (at least 0), u_block3/cfg_rdata[23] to u_axi_bridge.u_core.answer_rdata[23]$_DFFE_PP_/D; 6 of 7838 endpoints miss [open: ...]
            fail hold/func/FF: -0.008093 ns (at least 0), axi_rst_n to u_axi_bridge.u_core.reset_n$_DFF_P_/D; 2 of 7838 endpoints miss [open: ...]
    OPEN  clocks       15 of 16 items passed, 886 s
            fail port_skew/func/FF/clk: 0.04306 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.4988, mean 0.4558 [open: ...]
    OPEN  ir           0 of 2 items passed, 1219 s
            fail drop/VDD: 7.812 % (at most 2), 54.7 mV at u_block3 (612.36, 88.089) [open: tool: ...]
            fail drop/VSS: 8.5883 % (at most 2), 60.1 mV at u_block0 (147.528, 87.705) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 2791 s
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN mcr_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels

Against the whole run on top_41, the DRC now passes, since the 41,841 V6
spacing markers of the supply stacks are gone, and the IR figure of the
command fell from 9.35% and 10.39% to 7.81% and 8.59% with the 40 um bumps.
It still loads each partition at its centre line (run records Top IR drop by
segment and Top IR drop with the partitions fed at their crossings). Setup,
hold, port skew and the three slews read as on top_41. The top is timed by
the partitions' views, and flat timing reads -18.8 ps at SS on 7 endpoints.

Top after release 1.0
---------------------

Run top_53 takes the last repair of the run record Top last repair (commit
25d0ac2) and was judged by the command's whole run in a working tree of that
commit, with the partitions of the release. The verdicts below are from
before the stale rows and the recorded figures were brought up to date::

    FAIL  electrical   13 of 15 items passed, 586 s
            fail pending/slew/func/SS: nothing fails under the pending row mcr_top:electrical:slew/func/SS: remove the row
    FAIL  slack        34 of 37 items passed, 587 s
            fail pending/setup/func/SS: nothing fails under the pending row mcr_top:slack:setup/func/SS: remove the row
            fail hold/func/FF: -0.007873 ns (at least 0), axi_rst_n to u_axi_bridge.u_core.reset_n$_DFF_P_/D; 1 of 7838 endpoints miss [open: ...]
    FAIL  clocks       14 of 16 items passed, 860 s
            fail port_skew/func/TT/clk: 0.033545 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.5909, mean 0.5573
            fail port_skew/func/FF/clk: 0.044721 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.501, mean 0.4562 [open: ...]
    OPEN  ir           0 of 2 items passed, 1169 s
            fail drop/VDD: 7.812 % (at most 2), 54.7 mV at u_block3 (612.36, 88.089) [open: tool: ...]
            fail drop/VSS: 8.5884 % (at most 2), 60.1 mV at u_block0 (147.528, 87.705) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1528 s
    OPEN  levels       0 of 2 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.001842, recorded as -0.01686 (within 0.0128)
    figures: die_area_um2=1.5423e+05 cell_area_um2=2919.1 power_mw=1177.6 period_ns=0.64 setup_slack_ns=0.001842
    SIGNOFF FAIL mcr_top (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: ir, levels

Setup now passes (+1.8 ps, was -16.9 ps), and so does every slew. The
rows of both were removed, the port skew rows were brought to these figures
with a new row at TT (33.5 ps, against 31.9 ps on top_41), and the slack
figures were recorded again with ``--only slack,clocks,electrical
--record``. The remaining hold miss and the port skew are in the run record
Top last repair. The other checks passed as on top_45. ``make signoff`` was
not run again on this commit.

Run top_55 changes only the last repair's uncertainty on the crossings from
axi_clk into clk (run record Top last repair). Sign-off's run with
``--only slack,clocks,electrical`` on it passes slack and electrical, with
+1.8 ps of setup and +2.0 ps of hold, and the figures were recorded again::

    FAIL  slack        36 of 38 items passed, 219 s
            fail pending/hold/func/FF: nothing fails under the pending row mcr_top:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row mcr_top:slack:hold/shift/FF: remove the row
    PASS  electrical   13 of 13 items passed, 219 s
    OPEN  clocks       14 of 16 items passed, 396 s
            fail port_skew/func/TT/clk: 0.033544 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.5909, mean 0.5573 [open: ...]
            fail port_skew/func/FF/clk: 0.044721 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.501, mean 0.4562 [open: ...]
    figures: period_ns=0.64 setup_slack_ns=0.001842 hold_slack_ns=0.001971

The hold rows were removed. No whole run was made on top_55. Its layout
differs from top_53's in 9 added, 10 removed and 45 moved or resized cells
of the last repair, so the other checks stand on top_53's whole run and were
not run again on top_55.

Partitions signed off
---------------------

The block on block_39 (commit 635254c) and the ingress on ingress_21 (commit
1b43104) each pass the command's whole run. Both were made again after their
GDS files gave their vias the partition's name (commit e38dc2f), since the
top's LVS takes a partition as right only by a passing run on the same GDS
file. Both end in SIGNOFF PASS again, and their figures are recorded::

    SIGNOFF PASS mcr_block: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcr_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ===========  =======  =========================================
Level          Layout       Verdict  Main figures
=============  ===========  =======  =========================================
mcr_block      block_39     PASS     setup +1.3 ps, hold +7.4 ps, drop 0.49%
                                     and 0.49%, 24,400 um2
mcr_ingress    ingress_21   PASS     setup +18.9 ps, hold +9.0 ps, drop 0.42%
                                     and 0.43%, 11,477 um2
=============  ===========  =======  =========================================

The top on them
---------------

Run top_71 is the top built on these partitions (run record Top on the
signed-off partitions). The command's whole run on it, with the partitions'
whole runs beside it, gave::

    OPEN  slack        33 of 36 items passed, 654 s
            fail setup/func/SS: -0.030444 ns (at least 0), u_db_station.db_data_out[161]$_DFF_P_/QN to u_block3/db_data[161]; 315 of 7838 endpoints miss [open: ...]
            fail hold/func/FF: -0.000243 ns (at least 0), u_axi_bridge.u_axi.req_select[1]$_DFFE_PP_/QN to u_axi_bridge.u_core.cfg_wdata[36]$_DFFE_PP_/D; 1 of 7838 endpoints miss [open: ...]
    PASS  lvs          7 of 7 items passed, 799 s
    PASS  clocks       16 of 16 items passed, 1031 s
    OPEN  ir           0 of 2 items passed, 1145 s
            fail drop/VDD: 7.8297 % (at most 2), 54.8 mV at u_block2 (450.504, 89.625) [open: tool: ...]
            fail drop/VSS: 8.2097 % (at most 2), 57.5 mV at u_block2 (450.504, 89.241) [open: tool: ...]
    FAIL  drc          3 of 4 items passed, 2102 s
            fail rule/M4.W.3: 358 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (36.37, 53.62) in mcr_top ... and 355 more; stock blocks have none
            note: the deck ran on 318 of the die's 1587 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mcr_top (not signed off): 26 passed; failed: drc; open: ir, slack

Port skew, every slew, LVS, routing, levels and the die-area goal pass. The
slack and IR rows stood in ``signoff/pending`` before the run and carry its
figures. All 358 DRC markers lie inside the ingress's outline, over its
staging register files, each a 96 nm tall piece of M4 where the ingress's
macro M5 pairs land on a file's M4 bar. The files are black boxes without
drawn metal. The ingress's own whole run found no marker, and a DRC run of
the ingress alone with another draw of windows (``--only drc --seed 1``)
passed as well, with its own 36 of 132 windows. Whether the check or the
layout is at fault was not settled. The markers' row was added to
``signoff/pending`` after the run, so the run's verdict reads FAIL on drc,
where it would read OPEN with the row. The run was not repeated.

The top on the spine's repeaters
--------------------------------

The M4.W.3 markers came from the ingress's supply vias onto its staging
register files, whose 96 nm landings the ingress's sampled windows had
missed (run record Supply via landings on the staging register files). The
finish stage now trims them, and the command's whole run on ingress_22
(commit b551461) passes::

    PASS  ir           2 of 2 items passed, 368 s
    PASS  drc          3 of 3 items passed, 733 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mcr_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block's rebuilt finish stage trims nothing and gives block_41's views
byte for byte; its GDS differs from block_41's only in the cells' time
stamps. The command's levels check holds a partition's run to the bytes of
its GDS, so the build keeps the GDS that block_39's whole run judged, and
the top's GDS holds it.

Run top_79 is the top with planned repeaters on the spine's long nets, the
AXI bridge over the channel between blocks 1 and 2, and surplus hold cells
taken out before the last repair (commit e402afe, run record Top: planned
repeaters on the spine and the bridge at mid-spine). The command's whole run
on it, with ``--record``, gave::

    PASS  slack        36 of 36 items passed, 865 s
    PASS  clocks       16 of 16 items passed, 1252 s
    OPEN  ir           0 of 2 items passed, 1192 s
            fail drop/VDD: 7.8294 % (at most 2), 54.8 mV at u_block2 (450.504, 89.625) [open: tool: ...]
            fail drop/VSS: 8.2107 % (at most 2), 57.5 mV at u_block2 (450.504, 89.241) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3594 s
            note: the deck ran on 318 of the die's 1587 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 826 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=============  ===========  =======  =========================================
Level          Layout       Verdict  Main figures
=============  ===========  =======  =========================================
mcr_block      block_39     PASS     setup +1.3 ps, hold +7.4 ps, drop 0.49%
                                     and 0.49%, 24,400 um2
mcr_ingress    ingress_22   PASS     setup +18.9 ps, hold +9.0 ps, drop 0.42%
                                     and 0.43%, 11,477 um2
mcr_top        top_79       OPEN     setup +7.7 ps, hold +2.7 ps, port skew
                                     27.8/29.0/29.3 ps at SS/TT/FF against
                                     32 ps, 1,171.8 mW, drop 7.83% and 8.21%
                                     (tool: row)
=============  ===========  =======  =========================================

Setup, hold, port skew at every corner, every slew, DRC, LVS, routing and
the levels pass. The worst port register is the bridge's ``reset_n``
register, 28 to 29 ps before the mean at each corner, so the port skew
limit holds with 2.7 to 4.2 ps to spare at that one register. The IR rows
stand in ``signoff/pending`` as a fault of the check; the project's check
reads 1.61% and 1.89% on the same layout (``make top-ir-standin``). An
earlier whole run on the same layout, made while the build held the block's
rebuilt GDS, failed levels for that reason ("no run of its own has judged
this GDS"), took no block power into its IR figure (3.24% and 3.48%), and
failed its record check against top_71's figures; its other checks read as
above.

A CI run on a clean clone of commit bedee5b, with an empty HOME, passed 38
of 38 steps in 40.8 minutes, and rebuilt the top's DEF equal to top_79's
byte for byte, and each partition's DEF equal to the build's.

One ``make signoff`` on a clean checkout of commit b7e9b0c, with an empty
HOME and on its own, rebuilt every level from the sources to GDS, with each
level's DEF equal to the build's byte for byte, ran the command whole at
each level and then the project's checks. Its 33 steps passed in 91.3
minutes::

    SIGNOFF PASS mcr_block: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcr_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The partitions' runs there judged their own rebuilt GDS files, and the top's
levels check passed on them. The top's record check held its figures to those
of the whole run on top_79 (19 of 19). The IR rows read 7.83% and 8.21% as
before, and the project's IR check 1.61% and 1.89%; flat timing, the clock
spread, the SLVT share (9.8%) and the bus plan passed, each also on its bad
input. The lock check reads N/A in a checkout without the reference folder
beside it, and runs in CI.

Release 1.1
-----------

Release 1.1 is commit bb63105. Its partition and top layouts are those of
block_39, ingress_22 and top_79. Since that commit the GDS writers put fixed
dates into every GDS, so a rebuild from the same DEF gives the same bytes,
and the build no longer keeps a GDS from an earlier run.

One ``make signoff`` on a clean checkout of commit bb63105, with an empty
HOME and the locked limits beside the checkout, rebuilt every level from the
sources to GDS, ran the command whole at each level and then the project's
checks. Its 38 steps passed in 4,941 s (82.4 min) on 15 cores, beside one
layout trial of four threads::

    SIGNOFF PASS mcr_block: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcr_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mcr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

=============  ===========  =======  ========  ==========================================
Level          Layout       Verdict  Time      Main figures
=============  ===========  =======  ========  ==========================================
mcr_block      block_39     PASS     23 min    setup +1.3 ps, hold +7.4 ps, drop 0.49%
                                               and 0.49%, 252.6 mW, 24,400 um2
mcr_ingress    ingress_22   PASS     9 min     setup +18.9 ps, hold +9.0 ps, drop 0.42%
                                               and 0.43%, 136.9 mW, 11,477 um2
mcr_top        top_79       OPEN     36 min    setup +7.7 ps, hold +2.7 ps, port skew
                                               29.3 ps against 32 ps, 1,171.8 mW, drop
                                               7.83% and 8.21% (tool: row)
=============  ===========  =======  ========  ==========================================

Each level's rebuilt DEF equals the build's byte for byte, and each rebuilt
GDS equals, byte for byte, the GDS of a CI run made on a separate clean clone
of commit c8a46e1 an hour earlier. The lock check passed at every level. The
record check held every level's figures to ``runs/signoff.csv`` (19 of 19),
so the figures recorded there are those of these runs. The top's IR check
was tried again and reads as before::

    OPEN  ir           0 of 2 items passed, 882 s
            fail drop/VDD: 7.8294 % (at most 2), 54.8 mV at u_block2 (450.504, 89.625) [open: tool: ...]
            fail drop/VSS: 8.2107 % (at most 2), 57.5 mV at u_block2 (450.504, 89.241) [open: tool: ...]

The project's checks in the same run all passed, each also on its bad input:
the IR stand-in at 1.614% on VDD (at ``u_pb_stage2``) and 1.893% on VSS (at
a clock balance stage beside it), against 2.0%; power by group (run record
Power by group at each level, the same figures); the four-state check; the
scan flush of every level; the route check and equivalence of every level;
flat timing at +5.6 ps of setup and +4.2 ps of hold; the clock spread at
41.3 ps at SS and 27.4 ps at FF; the SLVT share at 9.8% of 250,904 cells;
and the bus plan.

The release bars were then applied to both partitions in the same checkout,
each in a run of its own with its own output folder, the block in 1,419 s
and the ingress in 605 s, side by side::

    signoff run signoff/mcr_block.toml --release --out build/signoff_release/mcr_block
    PASS  slack        36 of 36 items passed, 372 s
    PASS  drc          3 of 3 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mcr_block: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/mcr_ingress.toml --release --out build/signoff_release/mcr_ingress
    PASS  slack        36 of 36 items passed, 63 s
    PASS  drc          3 of 3 items passed, 500 s
    PASS  ir           2 of 2 items passed, 575 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mcr_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top had no release run, since its IR rows are open.

``make handoff`` in the same checkout then built the hand-off folder in
602 s and checked 42 files in its manifest, the flat timing summary among
them. It rebuilt the top from its floorplan first, because the scan flush of
``make signoff`` had written each partition's abstract again from its placed
database, with the same bytes and a newer date. The rebuilt top's DEF and
GDS equal those that the whole run judged, byte for byte, and flat timing
ran again on it with the same figures.

Checks on the final netlists
----------------------------

After release 1.1 the scan flush was moved to the final netlists of every
level and the route check, the floorplan check and the flat timing summary
were made to hold each pending row to its endpoint and figure (run record
Checks on the handed-over netlists and rows held to their figures). One
``make signoff`` on a clean checkout of commit e045ac3, with an empty HOME
and the locked limits beside the checkout, passed its 40 steps in 6,329 s
(105.5 min) on 15 cores, beside a CI run of the same code::

    SIGNOFF PASS mcr_block: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcr_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mcr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

=============  ===========  =======  ========  ==========================================
Level          Layout       Verdict  Time      Main figures
=============  ===========  =======  ========  ==========================================
mcr_block      block_39     PASS     28 min    setup +1.3 ps, 252.6 mW, 24,400 um2
mcr_ingress    ingress_22   PASS     12 min    setup +18.9 ps, 136.9 mW, 11,477 um2
mcr_top        top_79       OPEN     44 min    setup +7.7 ps, hold +2.7 ps, 1,171.8 mW,
                                               drop 7.83% and 8.21% (tool: row)
=============  ===========  =======  ========  ==========================================

Every level's rebuilt DEF and GDS equal those of the working build byte for
byte, and so those of release 1.1, so no layout changed. The record check
held every level's figures to ``runs/signoff.csv`` (19 of 19). The top's IR
check was tried again with the same command and reads as before::

    OPEN  ir           0 of 2 items passed, 1182 s
            fail drop/VDD: 7.8294 % (at most 2), 54.8 mV at u_block2 (450.504, 89.625) [open: tool: ...]
            fail drop/VSS: 8.2107 % (at most 2), 57.5 mV at u_block2 (450.504, 89.241) [open: tool: ...]

The project's checks in the same run all passed, each also on its bad
input: the IR stand-in at 1.614% and 1.893%; power by group; the four-state
check; the scan flush of every level's final netlist (4, 2 and 20 chains,
15,190, 3,865 and 66,903 flops) and its three bad cases at each level; the
route check of every level, with the block's four and the ingress's 576
failing feedthrough bits listed by their rows, and its ten bad cases; the
equivalence of every level; flat timing at +5.6 ps of setup and +4.2 ps of
hold, and its planted-miss case; the clock spread at 41.3 ps at SS and
27.4 ps at FF; the SLVT share at 9.8% of 250,904 cells; and the bus plan.
No release run was made, since this is no release.
