Passing-bus feedthrough in the partitions
=========================================

The passing bus crosses every partition as a feedthrough, from ``pbf_in`` on
the west edge to ``pbf_out`` on the east edge at the same height. The
constraints leave 125 ps for the crossing of a block (about 140 um) and 61 ps
for the ingress (about 56 um). Synthesis puts one buffer on each bit. All runs
below are at SS after detailed placement, with ideal clocks.

.. image:: mcr_block_feedthrough.png

First block run
---------------

Run block_1 failed setup on the feedthrough, where the 40 worst endpoints were
all ``pbf_out`` bits. Each bit had five stages: the port buffer at ``pbf_in``,
an inverter pair added by repair, the buffer from synthesis and the port buffer
at ``pbf_out``.

::

    248.0  248.0 v input external delay
     18.7  271.4 v input4241/Y (BUFx6f_ASAP7_75t_SL)
     10.9  282.4 ^ rebuffer3215/Y (INVx6_ASAP7_75t_SL)
     21.6  304.0 v rebuffer3216/Y (INVx6_ASAP7_75t_SL)
     31.2  335.2 v _61754_/Y (BUFx6f_ASAP7_75t_SL)
     39.9  375.1 v output5222/Y (BUFx3_ASAP7_75t_SL)
                -6.4   slack (VIOLATED)

The port buffers were the cause. The feedthrough nets are now held out of
``buffer_ports`` and left to repair, which sizes the one buffer from synthesis
(run block_2).

Buffer beside the input pin
---------------------------

With the queue depth at 48, run ingress_3 failed in the same way. The buffer
had been placed near ``pbf_out``, so the neighbour's port driver (BUFx2, as the
constraints give it) drove the whole crossing:

::

    280.0  280.0 ^ input external delay
     27.7  307.7 ^ pbf_in[107] (in)          slew 74.7
     37.3  345.0 ^ _16215_/Y (BUFx6f_ASAP7_75t_SL)
                -4.5   slack (VIOLATED)

Detailed placement now moves each feedthrough buffer beside its ``pbf_in`` pin
before repair, so the strong buffer drives the crossing (runs block_4 and
ingress_4). The ingress path then reads 5.8 ps of input wire and 22.0 ps of
buffer, with 18.6 ps of slack.

======================================  =========  =========  ========  =========
Run                                     WNS (ps)   TNS (ps)   Cells     Std area
======================================  =========  =========  ========  =========
block_1, port buffers on the bus        -6.4       -212.3     48,158    8,315
block_2, no port buffers                +17.4      0          47,219    8,236
block_3, depth 48                       +8.9       0          50,146    8,974
block_4, depth 48, buffer at pbf_in     +15.4      0          50,452    8,995
ingress_3, depth 48                     -4.5       -209.0     16,327    2,169
ingress_4, buffer at pbf_in             +18.6      0          16,313    2,195
======================================  =========  =========  ========  =========

Worst paths of block_4
----------------------

The worst block paths are now inside the egress: from the corrected-code
register ``u_egress.muxed_code`` through the SEC-DED syndrome check to
``u_egress.checked_uncorrectable``, 15 cells deep, with 15.4 ps of slack. The
next are the queue counters (``u_queues.dropped``, ``u_queues.pushed``) at
about 18 ps. Nothing in the block is below the -32 ps aim. Runs block_5 and
ingress_5, after the tie buffers that held ``scan_out`` low in the netlist
were removed at stitching, read +13.0 and +18.6 ps on the same paths.

Not checked
-----------

The clock tree is not built, so hold (+8.1 ps) and setup rest on ideal clocks.
Nothing was routed in detail, so there is no DRC count. The global route of
block_4 has no overflow, but 4.4% of the die is above what detailed routing
can fill, tightest at the pin channel between the second and third pairs of
the north macro row. The fast corner was not run.
