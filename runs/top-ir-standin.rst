Top IR drop with the partitions fed at their crossings
======================================================

The top's own IR check (``make top-ir-standin``, ``flow/top/ir_standin.tcl``)
solves the static drop of VDD and VSS on the finished top layout with the
router's power grid analysis. The top's straps, vias and rails are taken as
drawn. The sources are the bump points of the ``[power]`` table in the top's
sign-off configuration, read from that file, each a 2 um square on M9. The
platform gives M8 and M9 no resistance, so the script gives them M7's sheet
resistance, 0.401 ohm per square. The
drop is judged against ``ir_drop_pct`` of the top's limits (2.0%) at the
0.7 V supply, and the target fails when either rail is over it.

The solver ties an instance's current to the centre of each of its supply pin
shapes, so it would load each partition at its vertical centre line, as the
sign-off command's check does (record top-ir-segments). The script therefore
keeps each partition's M6 supply pins as plain wires of the net and adds a
load cell for the partition, written as an abstract into the run's folder,
with one pin under every via from a top M7 strap onto those pins, so that the
partition's power is shared evenly among its crossings.

Power and loads
---------------

Each partition's power is the ``power_mw`` figure of its own whole sign-off
run on the layouts block_11 and ingress_10 (workload, typical corner). A
second whole run of both layouts gave the same figures. The top's own cells
take their power from the router's ``report_power`` at the typical corner
with its default activity.

==========  ==========  ==========  ====================  ====================
Instance    Power       Source      VDD crossings (pins)  VSS crossings (pins)
==========  ==========  ==========  ====================  ====================
u_block0    252.99 mW   block_11    403 (31)              372 (31)
u_block1    252.99 mW   block_11    403 (31)              403 (31)
u_block2    252.99 mW   block_11    403 (31)              403 (31)
u_block3    252.99 mW   block_11    403 (31)              372 (31)
u_ingress   136.99 mW   ingress_10  200 (40)              200 (40)
top cells   20.0 mW     router
==========  ==========  ==========  ====================  ====================

Every M6 supply pin of every partition has at least one via from the top. The
solver's total is 1.17 W on each rail.

Results
-------

All runs are on the final database of top_41. The ``drop`` lines are those
of ``build/mcr_top/ir_standin/summary.rpt``, and each matched the solver's
own worst node. With the sign-off configuration's first bump plan, on a
60 um pitch::

    FAIL drop/VDD: 3.243 % (at most 2.0), 22.7 mV at u_block3_load/VDD_324 (672.400, 39.489) um
    FAIL drop/VSS: 2.492 % (at most 2.0), 17.4 mV at u_pb_stage1.data_out\[328\]$_DFF_P_/VSS (221.400, 91.260) um

==========================================  ===============  ===============  ========
Run on top_41, 60 um bump pitch             VDD              VSS              Verdict
==========================================  ===============  ===============  ========
sign-off's ``ir`` check                     9.35%, 65.4 mV   10.39%, 72.7 mV  FAIL
own check                                   3.24%, 22.7 mV   2.49%, 17.4 mV   FAIL
own check, M8 and M9 at 0.336, 0.356        2.86%, 20.0 mV   2.37%, 16.6 mV   FAIL
own check, partitions' power x4             12.94%, 90.6 mV  8.62%, 60.4 mV   FAIL
own check, x4, M8 and M9 at 0.336, 0.356    11.40%, 79.8 mV  7.69%, 53.8 mV   FAIL
own check, x0.5, M8 and M9 at 0.336, 0.356  1.93%, 13.5 mV   1.94%, 13.6 mV   PASS
==========================================  ===============  ===============  ========

The worst drop at each partition's own crossings on the 60 um pitch:

==========  ===============  ===============
Instance    VDD              VSS
==========  ===============  ===============
u_block0    1.67%, 11.7 mV   1.86%, 13.0 mV
u_block1    1.67%, 11.7 mV   1.72%, 12.0 mV
u_block2    1.71%, 11.9 mV   1.73%, 12.1 mV
u_block3    3.24%, 22.7 mV   1.83%, 12.8 mV
u_ingress   1.52%, 10.6 mV   2.16%, 15.1 mV
==========  ===============  ===============

With the load at the crossings the drop falls to about a third of sign-off's
figure, which confirms that most of that figure lies in the partitions' own
M6 pins. The top's own share still misses 2.0% on both rails. On VDD the
worst crossing is at the east end of block 3: the last VDD bump column stands
at x = 625 to 631 um, while block 3 reaches 683.9 um, so its eastern 50 um
are fed from one side only and see twice the drop of the other blocks. The
VSS columns reach 664 um. On VSS the worst node is a pin of the top's own
passing-bus flops (``u_pb_stage1``) in the channel between blocks 0 and 1.
The run with M8 and M9 at 0.336 and 0.356 ohm per square was made with an
earlier form of the script that set them by ``set_layer_rc`` at 8.4e-3 and
8.9e-3 kohm/um, the values of the kit's extraction rules. The runs so
marked in the table were made with that form.

Bump pitch
----------

The integration notes derived the 60 um pitch for up to 8 W/mm2, and the
whole runs put the blocks at about 10 W/mm2. The bump plan was therefore
drawn again with ``scripts/bump_sources.py`` at other pitches and first
positions, and the check was run on each with the same layout and power:

==============  ============  ===============  ===============
Pitch           First bump    VDD              VSS
==============  ============  ===============  ===============
60 um           30 um         3.24%, 22.7 mV   2.49%, 17.4 mV
60 um           14.15 um      2.49%, 17.4 mV   3.74%, 26.1 mV
48 um           24 um         2.01%, 14.1 mV   2.04%, 14.3 mV
48 um           12 um         2.00%, 14.0 mV   2.34%, 16.4 mV
45 um           22.5 um       2.02%, 14.2 mV   1.95%, 13.7 mV
40 um           20 um         1.82%, 12.7 mV   1.79%, 12.5 mV
==============  ============  ===============  ===============

Moving the 60 um grid east only moved the one-sided edge to VSS. From 48 um
down, the worst node on both rails is in the channel between blocks 0 and 1,
at the flops of ``u_pb_stage1`` and the clock cells beside them, which draw
from the top's own rails, and the partitions' crossings stay under 0.9%. The
sign-off configuration and the integration notes now take the 40 um pitch
with VDD's first bump 20 um from the south-west corner, the largest pitch
tried at which both rails pass::

    PASS drop/VDD: 1.818 % (at most 2.0), 12.7 mV at u_pb_stage1.data_out\[75\]$_DFF_P_/VDD (221.049, 38.070) um
    PASS drop/VSS: 1.789 % (at most 2.0), 12.5 mV at clk_balance6294/VSS (220.725, 107.460) um

The sign-off command's ``ir`` check, run alone on top_41 with the 40 um
sources, reads 7.81% (54.7 mV) on VDD at ``u_block3`` and 8.59% (60.1 mV) on
VSS at ``u_block0``, against 9.35% and 10.39% on the 60 um pitch, still at
the partitions' centre-line nodes.

The check was seen to fail on a bad input and to pass on a lighter one. Both
inputs are copies of the partitions' sign-off reports with ``power_mw``
scaled, in the build folder, and neither runs in CI::

    mkdir -p build/ir_bad
    python3 -c "import json, sys; scale = float(sys.argv[1]); [json.dump(dict(d, figures=dict(d['figures'], power_mw=scale * d['figures']['power_mw'])), open(f'build/ir_bad/{p}.json', 'w')) for p in ('mcr_block', 'mcr_ingress') for d in [json.load(open(f'build/signoff/{p}/report.json'))]]" 4
    make top-ir-standin TOP_IR_DIR=build/ir_bad/power_4 TOP_IR_POWER_REPORTS="build/ir_bad/mcr_block.json build/ir_bad/mcr_ingress.json"

The same with 0.5 in place of 4 and ``power_0.5`` as the folder gave the
PASS row. A report that does not exist and a report without ``power_mw``
each ended the target with an error and no summary, and a copy of the script
without the M8 and M9 resistances stopped in the solver, which needs a
resistance on every layer of the grid. The whole
check takes 11 to 12 s and 1.2 GB on 4 threads, of which the solver takes 4 s for
VDD and 3 s for VSS.

Partitions of block_39 and ingress_21
-------------------------------------

On top_71, with the partitions' power from their whole runs on block_39 and
ingress_21 (1.16 W for the unit) and the bump sources written again from
top_71's DEF, the check reads::

    PASS drop/VDD: 1.330 % (at most 2.0), 9.3 mV at u_pb_stage2.data_out\[152\]$_DFF_P_/VDD (523.989, 42.930) um
    PASS drop/VSS: 1.369 % (at most 2.0), 9.6 mV at clk_balance5917/VSS (523.665, 150.660) um

The partitions' crossings read 0.77% to 0.80% for the blocks and 1.03% for
the ingress.

Not done
--------

Each crossing takes the same current, wherever the partition's cells draw
it, so crossings over the register files are loaded too lightly and those
over the queues too heavily. The drop inside the partitions stays with their
own runs and their 0.5%. The top's own cells use the router's default
activity (20.0 mW), not the workload, which sign-off's whole run of top_41
puts at 28.6 mW for them. The 2 um source size was not varied. No bump or grid
change was tried. The rows of ``signoff/pending`` for the top's IR drop give
this check's figures. The check runs in ``make signoff`` after the
partitions' whole runs, whose reports it reads, and not in CI, which makes no
whole run.
