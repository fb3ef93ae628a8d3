Whole sign-off runs
===================

Each level's routed layout was judged by whole runs of the sign-off command,
one level after another. The first run of each layout was made with
``--record``, which wrote its main figures to ``runs/signoff.csv``. The
command's record check holds later runs to within 2% of them. No level
reached SIGNOFF PASS.

============  ==========  =======  ==============================  ========
Level         Layout      Verdict  Failed or open                  Time
============  ==========  =======  ==============================  ========
mcr_block     block_11    OPEN     open: ir                        31 min
mcr_ingress   ingress_10  OPEN     open: routing, ir               20 min
mcr_top       top_41      OPEN     open: ir, drc, slack, clocks,   about 44 min
                                   electrical, levels
============  ==========  =======  ==============================  ========

The first, recorded runs of both partitions failed only on the rows that
stood in ``signoff/pending`` for the missing record, and, at the block, on the
IR drop, which was not yet listed. Those rows were then taken out or added,
and both partitions were run again on the same layouts with the results
above. The testbench, mutants, coverage, gate-level simulation, equivalence,
LVS and DRC passed at both partitions.

mcr_block
---------

::

    PASS  slack        36 of 36 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 1660 s
    OPEN  ir           0 of 2 items passed, 1428 s
            fail drop/VDD: 1.9629 % (at most 0.5), 13.7 mV at clkbuf_leaf_262_clk (62.91, 49.95) [open: ...]
            fail drop/VSS: 1.6487 % (at most 0.5), 11.5 mV at clkbuf_leaf_178_clk (42.876, 167.4) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=41077 die_area_um2=24400 core_area_um2=23064 cell_area_um2=9636.9
      power_mw=252.99 setup_slack_ns=0.005136 hold_slack_ns=0.004632 timed_endpoints=69082
    SIGNOFF OPEN mcr_block (not signed off): 27 passed; open: ir

The IR drop and a trial of a denser strap grid are in the run record Block IR
drop and the M5 strap pitch.

mcr_ingress
-----------

::

    OPEN  routing      5 of 6 items passed, 529 s
            fail rules/Lef58CutSpacingTable/V5: 1 ... pbf_out[155] at 18.444 84.912 um [open: ...]
    OPEN  ir           0 of 2 items passed, 661 s
            fail drop/VDD: 1.6821 % (at most 0.5), 11.8 mV at u_staging.g_word[3].u_rf.u_macro (37.34, 44.208) [open: ...]
            fail drop/VSS: 1.6489 % (at most 0.5), 11.5 mV at u_staging.g_word[5].u_rf.u_macro (37.34, 72.336) [open: ...]
    figures: synth_cells=10890 die_area_um2=13064 core_area_um2=11888 cell_area_um2=2711.3
      power_mw=136.99 setup_slack_ns=0.015333 hold_slack_ns=0.009714 timed_endpoints=19616
    SIGNOFF OPEN mcr_ingress (not signed off): 26 passed; open: routing, ir

mcr_top
-------

The top was judged on run top_41, which keeps top_36's layout up to detailed
routing and repairs it last against the port budgets that sign-off reads at
SS and FF (run record Top timing, flow against sign-off). The run was made
with ``--record``
in a clean checkout of commit d462ccf with this build's partitions and their
whole runs, and wrote the top's figures to ``runs/signoff.csv``. Its
lock check had no reference folder there and read N/A. The lock is checked
in CI. Excerpts::

    OPEN  electrical   11 of 13 items passed, 614 s
            fail slew/func/SS: 3 pins over; worst u_db_station.db_data_out[442]$_DFF_P_/D 0.3324 ns (at most 0.32) [open: ...]
    OPEN  slack        33 of 36 items passed, 616 s
            fail setup/func/SS: -0.01686 ns (at least 0), u_block3/cfg_rdata[23] to u_axi_bridge.u_core.answer_rdata[23]$_DFFE_PP_/D; 6 of 7838 endpoints miss [open: ...]
            fail hold/func/FF: -0.008093 ns (at least 0), axi_rst_n to u_axi_bridge.u_core.reset_n$_DFF_P_/D; 2 of 7838 endpoints miss [open: ...]
    OPEN  clocks       15 of 16 items passed, 1451 s
            fail port_skew/func/FF/clk: 0.04306 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.4988, mean 0.4558 [open: ...]
    PASS  mutants      2 of 2 items passed, 1788 s
    OPEN  ir           0 of 2 items passed, 1998 s
            fail drop/VDD: 9.3477 % (at most 2), 65.4 mV at u_block3 (612.36, 88.089) [open: tool: ...]
            fail drop/VSS: 10.387 % (at most 2), 72.7 mV at u_block0 (147.528, 87.705) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 2152 s
    OPEN  drc          3 of 4 items passed, 2404 s
            fail rule/V6.S.1-2-3: 41841 of 'Min. spacing between V6 : 45nm' at (283.00, 194.40) in mcr_top ... [open: ...]
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mcr_top (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical, levels

Against top_36, setup at SS went from -19.9 ps on 297 endpoints (input ports
into the ingress) to -16.9 ps on 6 (block 3's outputs into the bridge). Hold,
port skew, slew, IR and DRC read the same as on top_36 within 1 ps or 0.01%.
The testbench, mutants, coverage, gate-level simulation, equivalence,
structure, crossings, LVS, routing and the die-area goals passed. The top is
timed by the partitions' views, not flat. Flat timing (``make flat-timing``)
reads -18.8 ps at SS on 7 endpoints for top_41. The IR drop is split by
segment in the run record Top IR drop by segment.

The partitions' whole runs above were made before the die-area goals joined
the limits. The ingress's goal (11,500 um2 against 13,063.7 um2) stands in
``signoff/pending``. The block's 24,400.2 um2 is within its 24,410 um2, and
the top's goal passed in this run.
