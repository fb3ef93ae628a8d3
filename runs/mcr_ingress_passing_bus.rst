Passing bus through the ingress
===============================

Each of the 576 passing-bus bits enters the ingress at ``pbf_in`` on the west
edge, goes through one buffer beside its pin and leaves at ``pbf_out`` on the
east edge, 58 um further. The port budgets leave the crossing 61 ps at SS
(640 ps less 280 ps on each side and 19 ps of uncertainty). Half of the pins
are on M4 and half on M6.

.. image:: mcr_ingress_passing_bus.png

Wire layer
----------

After the first global route (run ingress_6, not kept) the worst path in the
router's timing was a feedthrough bit whose pins are on M4:

::

     4.9  514.8 ^ pbf_in[187] (in)
    24.0  538.8 ^ _16295_/Y (BUFx6f_ASAP7_75t_SL)
    32.8  571.5 ^ pbf_out[187] (out)

The crossing took 62 ps, 33 ps of it in the M4 wire. A range of M4 to M6 for
these nets left the M4 bits on M4. With the output nets held to M6 alone, the
wire took 20 ps and the crossing 48 ps. Run ingress_7 keeps that setting, and
the detailed router put 142 of the 576 output nets on M6 alone. The others
leave it only to reach their M4 pins.

Timing of the port delays
-------------------------

The port delays count from the mean clock arrival, by a reference pin. The
router's timer takes the reference latency late at launch and early at
capture, so a port-to-port path pays the on-chip variation of the whole clock
tree (33 ps at SS). OpenSTA, which sign-off runs, takes the same latency at
both ends. On the same layout after the clock tree:

================================  ===========  ===========
pbf_in[199] to pbf_out[199]        setup (ps)   hold (ps)
================================  ===========  ===========
router's timer                     -11.6        -11.2
OpenSTA                            +19.2        +28.1
================================  ===========  ===========

Both checks cannot be met at once in the router's view, so the feedthrough
is taken out of hold repair in the routing stages. The router's final figure
for the ingress, -19.3 ps on ``pbf_out``, is that difference and is not a
sign-off miss.

========================  ===========  ===========  ===============
Run                       WNS (ps)     Router DRC   Crossing (ps)
========================  ===========  ===========  ===============
ingress_6 (global route)  -34.5        not routed   62
ingress_7 (finish)        -19.3        10           47
========================  ===========  ===========  ===============

The WNS above is the router's. Sign-off on ingress_7 passed slack, with
+7.3 ps of setup at SS and +7.1 ps of hold at FF, and none of its worst five
paths was a crossing.

The ten router markers are at the stacked macros (run record Block routing at
the register file pins), and the ingress macro placement has to leave a gap
between them.

Timing view
-----------

The slow timing view of ingress_7 gave its clock pin a minimum period of
640.32 ps, which failed the top's period check by 0.3 ps. The view takes it
from the router's timer, where the register path into
``u_queue.tail_select[0]`` had -0.3 ps (sign-off found +7.3 ps on the same
layout). The ECO stage had made no change, because each of its rounds stopped
on the crossings, which it could not close in the router's view. Run ingress_8
takes the feedthrough out of the ECO's repair altogether. Its round was kept,
at +5.8 ps on the register paths in the router's view, and the view's minimum
period came to 634.19 ps. Sign-off on ingress_8 passed slack (+13.8 ps of
setup at SS, +7.1 ps of hold at FF) and clocks (208 ps mean arrival at SS,
25 ps of skew, port registers within 10.6 ps of the mean, 34 ps of clock slew
at typical). Its routing check still finds the two markers at the abutting
SRAMs.

Run ingress_9 repeats the flow on the revised RTL (10,075 synthesized cells),
with the ECO's hold margin raised from 8 to 12 ps. Sign-off gave +10.1 ps of
setup at SS and +9.8 ps of hold at FF, a mean clock arrival of 212 ps at SS,
23.8 ps of skew, port registers within 12.7 ps of the mean and 26.9 ps of
clock slew at typical. The view's minimum period is 631.67 ps.
