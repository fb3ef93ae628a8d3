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
mcr_top      top_79      e402afe
mcr_ingress  ingress_22  e402afe
mcr_block    block_39    e402afe
============ =========== ========

Placement
=========

Every partition is placed unrotated, with its lower left corner at the point
given. Coordinates and sizes are in um.

.. _bus-partitions:

========== ============ ======= ======= ============ ======= =======
instance   partition    x       y       orientation  width   height
========== ============ ======= ======= ============ ======= =======
u_block0   mcr_block    69.12   4.03    N            142.99  170.64
u_block1   mcr_block    224.06  4.03    N            142.99  170.64
u_block2   mcr_block    379.01  4.03    N            142.99  170.64
u_block3   mcr_block    533.95  4.03    N            142.99  170.64
u_ingress  mcr_ingress  4.03    4.03    N            53.14   216.00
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
passing       p1      u_pb_stage1   576        213.3   221.5   50.0    147.2
passing       p2      u_pb_stage2   576        523.2   531.4   54.8    142.6
distribution  e0      u_ingress     615        35.7    53.5    91.5    214.9
distribution  e1      u_db_station  615        198.1   236.4   175.0   220.6
distribution  e2      u_block0      588        85.4    190.7   135.0   172.2
distribution  e2      u_block1      588        240.3   345.6   135.0   172.2
distribution  e2      u_block2      588        395.3   500.6   135.0   172.2
distribution  e2      u_block3      588        550.2   655.5   135.0   172.2
credit        c0      u_block0      1          190.7   190.7   135.3   135.3
credit        c0      u_block1      1          345.6   345.6   135.3   135.3
credit        c0      u_block2      1          500.6   500.6   135.3   135.3
credit        c0      u_block3      1          655.5   655.5   135.3   135.3
credit        c1      u_cr_station  4          209.5   236.7   176.6   193.9
credit        c2      u_ingress     4          47.6    48.9    177.4   183.6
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
mcr_ingress  db_valid         east    M6 1            203.3   203.3
mcr_ingress  db_beat[1:0]     east    M4 1, M6 1      202.1   202.2
mcr_ingress  db_data[575:0]   east    M4 330, M6 246  174.6   212.8
mcr_ingress  db_enable[3:0]   east    M4 2, M6 2      199.7   200.0
mcr_ingress  db_subset[31:0]  east    M4 19, M6 13    200.1   203.2
mcr_ingress  cr_return[3:0]   east    M4 3, M6 1      188.7   189.3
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
pb_in to u_pb_stage1          2535    0       1022    306     5323    2472    6047    3644
u_pb_stage1 to u_pb_stage2    2337    0       1567    4430    8672    6205    4108    1665
u_pb_stage2 to pb_out         2304    0       2194    3384    3167    2212    1390    657
u_ingress e0 to u_db_station  1278    0       26099   1298    48002   1009    17536   318
u_db_station to u_block0 e2   1488    0       6851    5709    18983   5899    15384   2772
u_db_station to u_block1 e2   2781    0       11749   5034    52425   9068    60606   7724
u_db_station to u_block2 e2   4160    0       29793   8106    102324  17893   96895   16099
u_db_station to u_block3 e2   4829    0       32756   8484    123923  22324   118539  22635
u_block0 c0 to u_cr_station   2       0       24      24      2       0       0       0
u_block1 c0 to u_cr_station   3       0       129     1       0       7       0       0
u_block2 c0 to u_cr_station   6       0       18      5       82      8       186     32
u_block3 c0 to u_cr_station   8       0       7       1       6       9       431     58
u_cr_station to u_ingress c2  12      0       335     55      145     3       220     4
============================= ======= ======= ======= ======= ======= ======= ======= =======

Inside the partitions the passing bus runs from ``pbf_in`` to ``pbf_out``
through repeaters. The table gives its wiring in one copy of each partition.

.. _bus-feedthrough-wiring:

============ ======= ======= ======= ======= ======= ======= ======= =======
partition    nets    M1      M2      M3      M4      M5      M6      M7
============ ======= ======= ======= ======= ======= ======= ======= =======
mcr_ingress  1152    0       482     56      1111    472     28733   0
mcr_block    1822    0       606     176     11463   782     69744   0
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
pb_in to u_pb_stage1          7.8       46.1     21.0
u_pb_stage1 to u_pb_stage2    127.1     108.9    64.6
u_pb_stage2 to pb_out         30.9      68.5     42.7
u_ingress e0 to u_db_station  90.6      112.7    47.7
u_db_station to u_block0 e2   168.0     66.1     47.0
u_db_station to u_block1 e2   104.0     107.9    68.6
u_db_station to u_block2 e2   75.5      201.3    142.3
u_db_station to u_block3 e2   26.8      266.5    180.0
u_block0 c0 to u_cr_station   321.0     120.1    49.7
u_block1 c0 to u_cr_station   242.8     185.5    104.8
u_block2 c0 to u_cr_station   158.2     262.9    154.8
u_block3 c0 to u_cr_station   108.7     307.7    192.8
u_cr_station to u_ingress c2  227.0     198.7    110.9
============================= ========= ======== ========

A negative figure is a miss that ``signoff/pending`` lists under
``flat.mcr_top.setup/func/SS`` or the matching hold key, and flat timing fails
on one that it does not list.
