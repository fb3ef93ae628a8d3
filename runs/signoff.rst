Whole sign-off runs
===================

Each level's routed layout was judged by whole runs of the sign-off command,
one level after another. The first run of each layout was made with
``--record``, which wrote its main figures to ``runs/signoff.csv``; the
command's record check holds later runs to within 2% of them. No level
reached SIGNOFF PASS.

============  ==========  =======  ==============================  ========
Level         Layout      Verdict  Failed or open                  Time
============  ==========  =======  ==============================  ========
mcr_block     block_11    OPEN     open: ir                        31 min
mcr_ingress   ingress_10  OPEN     open: routing, ir               20 min
mcr_top       top_36      OPEN     open: ir, drc, slack, clocks,   about 35 min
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

The IR drop and a trial of a denser strap grid are in
``runs/mcr_block_ir_grid.rst``.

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

The top's first whole run on ``top_36`` was recorded while the block's own
whole run judged an earlier GDS of the same layout, so the record held only
the top's and the ingress's power (165.55 mW). Once both partitions had their
runs, the top's power came to 1,177.5 mW and the record check failed on it.
The top was run once more with ``--record`` to replace that figure. Every
other check gave the same result in both runs; excerpts of the run before
the last::

    OPEN  slack        33 of 36 items passed, 545 s
            fail setup/func/SS: -0.019887 ns, mci_data[131] to u_ingress/mci_data[131]; 297 of 7838 endpoints miss [open: ...]
            fail hold/func/FF: -0.008001 ns, axi_rst_n to u_axi_bridge.u_core.reset_n$_DFF_P_/D; 2 of 7838 endpoints miss [open: ...]
    OPEN  electrical   11 of 13 items passed, 546 s
            fail slew/func/SS: 3 pins over; worst u_db_station.db_data_out[442]$_DFF_P_/D 0.3331 ns (at most 0.32) [open: ...]
    OPEN  ir           0 of 2 items passed, 882 s
            fail drop/VDD: 9.3479 % (at most 2), 65.4 mV at u_block3 (612.36, 88.089) [open: ...]
            fail drop/VSS: 10.387 % (at most 2), 72.7 mV at u_block0 (147.528, 87.705) [open: ...]
    OPEN  clocks       15 of 16 items passed, 893 s
            fail port_skew/func/FF/clk: 0.042993 ns (at most 0.032), u_pb_stage2.data_out[255]$_DFF_P_/CLK at 0.4987, mean 0.4557 [open: ...]
    OPEN  drc          3 of 4 items passed, 1979 s
            fail rule/V6.S.1-2-3: 41841 of 'Min. spacing between V6 : 45nm' at (283.00, 194.40) in mcr_top ... [open: ...]
    OPEN  levels       0 of 2 items passed, 0 s
            fail mcr_ingress: build/signoff/mcr_ingress/report.json says OPEN
            fail mcr_block: build/signoff/mcr_block/report.json says OPEN
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 1177.5, recorded as 165.55 (within 3.31)
    SIGNOFF FAIL mcr_top (not signed off): 23 passed; failed: record; open: ir, drc, slack, clocks, electrical, levels

The testbench, mutants, coverage, gate-level simulation, equivalence,
structure, crossings, LVS and routing passed. The top is timed by the
partitions' views, not flat; flat timing is ``make flat-timing``
(``runs/top-clock-balance.rst``). The causes and the fixes tried are in
``runs/top-clock-balance.rst``.

The last run, with ``--record``, wrote the top's figures again and ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mcr_top (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical, levels
