Checks on the handed-over netlists and rows held to their figures
=================================================================

Two of the project's checks judged less than what is handed over. The scan
flush read each partition's placed netlist (``placed.v``, written by the views
step after detailed placement) and the top's netlist written from its DEF
after global routing. After those points the flow builds the partitions'
scan-enable buffer trees at global route, repairs hold at the top with
``scan_en`` free so that shift paths take hold cells, resizes and buffers the
top's scan-enable tree in its last repair, and removes, adds and swaps cells
in every level's last repair. No check shifted the chains of the final
netlists. The route check keyed a row of ``signoff/pending`` by level, kind
and corner alone, so any miss under that key passed as listed, whatever its
endpoint and slack. The floorplan check and the flat timing summary matched
their rows the same way.

Cases
-----

The cases below were run with the scripts as they stood before the change
(commit 49a90d6) and with the changed ones, on the layouts of release 1.1
(block_39, ingress_22, top_79) rebuilt here, and on crafted inputs in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Input
     - Before
     - After
   * - final netlist with the input of a scan-enable buffer that the placed
       netlist lacks tied low (``rebuffer29901`` in the block,
       ``load_slew11802`` in the ingress, ``hold15444`` at the top)
     - the flush of the placed netlists passes at every level on these
       layouts (run here), and those netlists hold none of these cells
     - fails at every level, 44 of 44, 38 of 38 and 9 of 92 bits wrong
   * - crafted block reports, setup miss raised to -150 ps at
       ``u_egress.beat[1]``, the unrouted net wired, against the project's
       own ``signoff/pending``
     - ``LISTED setup/SS worst slack -150.0 ps at u_egress.beat[1]$_DFF_P_
       (setup_far.rpt), pending as flow.mcr_block.setup/SS``, ``route check
       mcr_block: PASS``
     - fails, one failing endpoint that ``flow.mcr_block.setup/SS`` does not
       name
   * - crafted block reports with a -4.0 ps setup miss under a row written
       for -3.2 ps
     - ``LISTED setup/SS worst slack -4.0 ps``, pass
     - fails, 0.8 ps past the row's figure
   * - wrong utilization settings (0.55) under a floorplan row that quotes
       0.600
     - ``pending``, ``mcr_block: 138 checks, 0 failed, 1 pending``
     - fails, its row gives another figure
   * - a flat func SS session with a planted -150 ps miss at
       ``u_block3/u_egress.beat[1]`` under a row for ``pb_in[*]`` at -3.0 ps
     - state ``pending``, ``flat timing PASS``
     - fails, one failing endpoint that the row does not name

Changes
-------

- The scan flush reads ``build/LEVEL/final.v`` of both partitions and the
  top's netlist written from ``build/mcr_top/final.def``, in CI and in ``make
  signoff``, and the top now also runs its bad cases. The final netlists hold
  clock gates of other sizes and thresholds (ICGx2, ICGx3 and ICGx8DC, LVT and
  SLVT), which the flush first refused with ``no model for
  ICGx2_ASAP7_75t_L``. It now models each as the ICGx1 gate.
- A third bad case of the flush ties low the input of the first buffer that
  drives scan-flop SE pins and is not in the placed netlist.
- The finish stage of every level writes ``final_failing.rpt``, every endpoint
  with negative slack for setup and hold at each corner. The full reports
  list only the worst 40 (setup) or 20 (hold) paths of a partition, and the
  ingress's feedthrough fails on all 576 bits in the router's timer, so they
  cannot show a miss elsewhere.
- A ``flow.*`` row begins with its worst slack and the endpoint it names (a
  pin, an instance or a bus as ``name[*]``). Every failing endpoint must be
  named and the worst slack must lie within 0.5 ps of the figure, either way.
  DRC and unrouted rows begin with their count. The block's setup row and the
  ingress's three rows name ``pbf_out[*]``, the block's hold row
  ``pbf_out[575]``.
- Floorplan rows must begin with the failure's own text, and a row whose
  item passes fails as stale. Flat rows are held as the route check's, against
  each session's endpoint list.

- The views step after placement also wrote each partition's LEF abstract,
  to the same file as the finish stage. The views step runs after the finish
  stage (for the floorplan check, the early run and the flush's third bad
  case), so the file that the top reads and the hand-off ships was the placed
  abstract. The two were equal byte for byte on these layouts, but the newer
  date made ``make`` rebuild the top once after the checks. The views step now
  writes only the placed DEF and netlist, and ``make -n handoff`` after it runs
  no layout stage.

Results
-------

Every level's final DEF, netlist, LEF, Liberty views and GDS rebuilt byte for
byte after the finish stage gained its list. The figures are from the runs
in the working tree on those layouts.

============  ====================  ======================  ============================
Level         Scan flush (final)    Flush bad cases         Route check
============  ====================  ======================  ============================
mcr_block     4 chains, 15,190      3 of 3 fail as          pass; setup SS -1.0 ps on 4
              flops, pass, 10 s     required                and hold FF -0.5 ps on 1
                                                            ``pbf_out`` bit, listed
mcr_ingress   2 chains, 3,865       3 of 3                  pass; setup SS -10.8, hold
              flops, pass, 4 s                              SS -10.9, hold FF -8.9 ps,
                                                            576 bits each, listed
mcr_top       20 chains, 66,903     3 of 3                  pass, nothing failing
              flops, pass, 52 s
============  ====================  ======================  ============================

``make route-check-bad`` passed with all ten cases, ``make check-bad`` with
both, and ``make flat-rows-bad`` with its one. ``make signoff`` on a clean
checkout of commit e045ac3 gave the same figures in every check (run record
Whole sign-off runs, Checks on the final netlists). CI on a clean clone of commit 0b1d504, which
adds the views change, passed its 44 steps in 42.1 min with the same DEF,
GDS and LEF files, and ``make -n handoff`` in that clone afterwards runs no
layout stage. Flat timing passed in both modes
at SS and FF. No check now fails on the layouts, so no layout change and no
ECO followed.

Not covered
-----------

The four-state reset check still runs the RTL, as its definition says, not a
netlist. The floorplan check reads the placed layout, as the requirements
set it, and the scan chains of the final layout are left to the flush.
