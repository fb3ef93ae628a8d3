======================
Ofenpass-MCR bus plan
======================

Three buses cross the partitions of the unit. The 576-bit distribution bus
runs from the ingress output register through ``u_db_station`` in the top's
spine to the input registers of the four blocks. The credit return runs from
each block's credit register through ``u_cr_station`` back to the ingress. The
chip's 576-bit passing bus enters at the west edge, crosses every partition
as a feedthrough and leaves at the east edge, with its two flops in the top.
The register stages of all three are fixed by the specification (Pipeline and
fixed latencies, Bus plan). This document records where the routed layout puts
them, which layers carry them, and the slack of every segment in flat timing.

Stages are named as in the specification: e0 to e2 on the distribution bus,
c0 to c2 on the credit return, and p1 (``u_pb_stage1``) and p2
(``u_pb_stage2``) on the passing bus. A segment runs from the registers of one
stage to those of the next, or between a stage and the unit's ports.

Every table below is written from the routed layouts of the three levels and
from flat timing by ``make bus-plan``. ``make bus-plan-check`` times the unit
flat again and fails where a figure here differs from the layout by more than
1 um or 1 ps, or where a figure can't be produced.

Source of the figures
=====================

The run of each level is its row in ``runs/runs.csv``. For a partition that is
the last run that reached the finish stage, and for the top the row whose cell
count and worst slack match the routed layout. A top layout that has no row
yet reads "not recorded". The commit is the checkout that the tables were
written from.

.. _bus-sources:

============ =========== ========
level        run         commit
============ =========== ========
mcr_top      top_55      3251097
mcr_ingress  ingress_10  3251097
mcr_block    block_11    3251097
============ =========== ========

Placement
=========

Every partition is placed unrotated, with its lower left corner at the point
given. Coordinates and sizes are in um.

.. _bus-partitions:

========== ============ ======= ======= ============ ======= =======
instance   partition    x       y       orientation  width   height
========== ============ ======= ======= ============ ======= =======
u_block0   mcr_block    76.03   4.03    N            142.99  170.64
u_block1   mcr_block    230.98  4.03    N            142.99  170.64
u_block2   mcr_block    385.92  4.03    N            142.99  170.64
u_block3   mcr_block    540.86  4.03    N            142.99  170.64
u_ingress  mcr_ingress  4.03    4.03    N            60.48   216.00
========== ============ ======= ======= ============ ======= =======

The stations and the partition registers where each bus enters and leaves are
given below as the box around their registers' placement points, in the top's
coordinates (um). The e0 registers are those in the ingress that drive the
``db_*`` pins, and the c2 registers those that take ``cr_return``. The e2 and
c0 registers are those of each block at its ``db_*`` and ``cr_return`` pins.

.. _bus-stations:

============= ======= ============= ========== ======= ======= ======= =======
bus           stage   instance      registers  x from  x to    y from  y to
============= ======= ============= ========== ======= ======= ======= =======
passing       p1      u_pb_stage1   576        220.2   228.3   30.2    159.0
passing       p2      u_pb_stage2   576        530.1   538.0   35.9    154.2
distribution  e0      u_ingress     615        26.1    60.9    94.2    204.4
distribution  e1      u_db_station  615        205.0   243.3   174.7   218.2
distribution  e2      u_block0      588        92.1    197.6   135.3   172.2
distribution  e2      u_block1      588        247.1   352.5   135.3   172.2
distribution  e2      u_block2      588        402.0   507.5   135.3   172.2
distribution  e2      u_block3      588        557.0   662.4   135.3   172.2
credit        c0      u_block0      1          196.7   196.7   135.0   135.0
credit        c0      u_block1      1          351.7   351.7   135.0   135.0
credit        c0      u_block2      1          506.6   506.6   135.0   135.0
credit        c0      u_block3      1          661.6   661.6   135.0   135.0
credit        c1      u_cr_station  4          210.8   226.0   175.8   176.3
credit        c2      u_ingress     4          57.9    58.7    128.8   146.9
============= ======= ============= ========== ======= ======= ======= =======

Partition pins
==============

The pins of the three buses are listed in each partition's own coordinates.
"From" and "to" give the span of the pin centres along their edge (y on the
west and east edges, x on the north edge), in um. The feedthrough pins
``pbf_in`` and ``pbf_out`` of each bit stand at one height and on one layer in
every partition, so a bit crosses each channel at the height at which it
entered the unit. The check fails on a bit that does not.

.. _bus-pins:

============ ================ ======= =============== ======= =======
partition    pins             edge    layers          from    to
============ ================ ======= =============== ======= =======
mcr_ingress  pbf_in[575:0]    west    M4 288, M6 288  70.0    125.3
mcr_ingress  pbf_out[575:0]   east    M4 288, M6 288  70.0    125.3
mcr_ingress  db_valid         east    M6 1            207.8   207.8
mcr_ingress  db_beat[1:0]     east    M4 2            190.4   191.5
mcr_ingress  db_data[575:0]   east    M4 326, M6 250  172.3   205.6
mcr_ingress  db_enable[3:0]   east    M4 3, M6 1      205.6   205.8
mcr_ingress  db_subset[31:0]  east    M4 19, M6 13    205.8   207.7
mcr_ingress  cr_return[3:0]   east    M4 3, M6 1      172.1   172.3
mcr_block    pbf_in[575:0]    west    M4 288, M6 288  70.0    125.3
mcr_block    pbf_out[575:0]   east    M4 288, M6 288  70.0    125.3
mcr_block    db_valid         north   M5 1            85.4    85.4
mcr_block    db_beat[1:0]     north   M5 2            84.3    84.4
mcr_block    db_data[575:0]   north   M5 576          85.5    140.7
mcr_block    db_enable        north   M5 1            84.5    84.5
mcr_block    db_subset[7:0]   north   M5 8            84.6    85.3
mcr_block    cr_return        north   M5 1            140.8   140.8
============ ================ ======= =============== ======= =======

Routing layers
==============

The wiring of a segment is taken from the nets on its worst path to each
end register or port, and is given as the routed length on each layer in um,
summed over those nets. Within the top, a net that serves several segments is
counted in each (the distribution trunk from ``u_db_station`` reaches every
block, and the stretch to block 0 is part of the stretch to block 3).

.. _bus-top-wiring:

============================= ======= ======= ======= ======= ======= ======= ======= =======
segment                       nets    M1      M2      M3      M4      M5      M6      M7
============================= ======= ======= ======= ======= ======= ======= ======= =======
pb_in to u_pb_stage1          2865    0       1117    684     5366    4091    5804    6329
u_pb_stage1 to u_pb_stage2    2938    0       2144    12164   8630    7606    3788    1853
u_pb_stage2 to pb_out         2305    0       1826    1240    2163    3866    2731    5530
u_ingress e0 to u_db_station  1478    0       27589   3235    54481   1793    10756   147
u_db_station to u_block0 e2   1895    0       7011    4945    23014   7465    23628   11333
u_db_station to u_block1 e2   2507    0       17330   6537    66375   12613   66859   17487
u_db_station to u_block2 e2   3113    0       27309   7568    95289   16383   91228   21054
u_db_station to u_block3 e2   3709    0       33376   8256    122320  19253   118217  25529
u_block0 c0 to u_cr_station   2       0       21      10      4       4       0       0
u_block1 c0 to u_cr_station   3       0       107     17      44      62      39      17
u_block2 c0 to u_cr_station   4       0       197     11      30      7       120     55
u_block3 c0 to u_cr_station   6       0       0       4       117     13      387     82
u_cr_station to u_ingress c2  13      0       207     20      188     21      239     3
============================= ======= ======= ======= ======= ======= ======= ======= =======

Inside the partitions the passing bus runs from ``pbf_in`` to ``pbf_out``
through repeaters. The table gives its wiring in one copy of each partition.

.. _bus-feedthrough-wiring:

============ ======= ======= ======= ======= ======= ======= ======= =======
partition    nets    M1      M2      M3      M4      M5      M6      M7
============ ======= ======= ======= ======= ======= ======= ======= =======
mcr_ingress  1152    0       499     84      1060    885     32997   0
mcr_block    1746    0       648     176     9219    803     72009   0
============ ======= ======= ======= ======= ======= ======= ======= =======

Flat slack
==========

The slack of each segment is the worst over its bits, in ps, in the
functional mode: setup at SS, and hold at SS and at FF. It comes from flat
timing of the whole unit (``make flat-timing``), in which the routed netlists
of the top and of every partition instance are linked as one design and each
level's extracted parasitics are read for each of its instances. The top's
functional constraints apply, with 5% OCV, 19 ps setup and 8 ps hold
uncertainty, and the partitions' wider derate on their SRAM macros. Port
budgets count from the mean clock arrival over every register of the flat
design, partitions included, so a segment from or to a port can read
differently here than in the top's timing against the partitions' timing
views. Each level has one parasitics file, extracted with the kit's single set
of rules, which serves both corners.

.. _bus-slack:

============================= ========= ======== ========
segment                       setup SS  hold SS  hold FF
============================= ========= ======== ========
pb_in to u_pb_stage1          2.0       24.6     21.4
u_pb_stage1 to u_pb_stage2    19.5      134.4    26.9
u_pb_stage2 to pb_out         51.6      44.2     69.2
u_ingress e0 to u_db_station  17.1      101.4    48.6
u_db_station to u_block0 e2   241.1     34.8     14.1
u_db_station to u_block1 e2   175.6     109.3    56.5
u_db_station to u_block2 e2   106.6     175.4    129.4
u_db_station to u_block3 e2   6.7       245.8    145.8
u_block0 c0 to u_cr_station   279.4     120.7    64.4
u_block1 c0 to u_cr_station   107.0     307.8    197.3
u_block2 c0 to u_cr_station   73.9      345.1    229.5
u_block3 c0 to u_cr_station   10.8      382.1    256.6
u_cr_station to u_ingress c2  203.6     148.2    83.5
============================= ========= ======== ========

A negative figure is a miss that ``signoff/pending`` lists under
``flat.mcr_top.setup/func/SS`` or the matching hold key, and flat timing fails
on one that it does not list.
