Top IR drop by segment
======================

The whole sign-off run on top_36 read 9.35% on VDD and 10.39% on VSS with
every partition's power, against the 2.0% that the budgets give the top. The
worst nodes are the supply terminals of the blocks::

    fail drop/VDD: 9.3479 % (at most 2), 65.4 mV at u_block3 (612.36, 88.089)
    fail drop/VSS: 10.387 % (at most 2), 72.7 mV at u_block0 (147.528, 87.705)

The drop was split by segment from the command's ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` and the layer resistances of its ``ir/VDD.tcl`` (M6
0.38 ohm/sq, V6 8.2 ohm a cut). No new run was made for this record.

Where the current enters a partition
------------------------------------

The check loads a partition's whole power at one node on each of its M6
supply pins, at the partition's vertical centre line (x = 612.36 um for
u_block3, the centre of the instance). Every M6 pin of u_block3 carries about
5.8 mA from each side into that node, and the segments further out carry
under 1.2 mA::

    M6 607.60 88.089 -> M6 612.36 88.089   5.82 mA
    M6 612.36 88.089 -> M6 618.40 88.089   5.81 mA
    M6 596.80 88.089 -> M6 607.60 88.089   0.72 mA
    M6 618.40 88.089 -> M6 629.20 88.089   1.19 mA

So about 80% of a block's 0.36 A crosses the few microns of its 0.288 um
M6 pins between the two M7 straps nearest the centre line and that node.
The drop over that one segment, from its length, width and current, is most
of the drop at the node:

===========  ======  ==============  ===================  ====================
Instance     Rail    Drop at node    Centre M6 segment    Rest (M7 to bumps)
===========  ======  ==============  ===================  ====================
u_block0     VDD     55.1 mV         46.1 mV              9.0 mV
u_block1     VDD     62.1 mV         43.8 mV              18.3 mV
u_block2     VDD     39.0 mV         25.9 mV              13.1 mV
u_block3     VDD     65.4 mV         50.0 mV              15.4 mV
u_ingress    VDD     15.3 mV         14.4 mV              0.9 mV
u_block0     VSS     72.7 mV         47.1 mV              25.6 mV
u_block1     VSS     45.1 mV         34.6 mV              10.5 mV
u_block2     VSS     57.5 mV         38.3 mV              19.2 mV
u_block3     VSS     65.7 mV         50.9 mV              14.8 mV
u_ingress    VSS     19.7 mV         9.5 mV               10.2 mV
===========  ======  ==============  ===================  ====================

The spread between the blocks follows the distance from each centre line to
the nearest M7 strap of the rail (10.8 um pitch), not their power, which is
the same.

Diagnosis
---------

In the layout a block takes its current from every crossing of the top's M7
straps with its M6 pins, about 400 on each rail, and spreads it through its
own grid to cells over its whole area. The drop inside a partition is judged
by the partition's whole run against its 0.5%. The top's check instead draws
each partition's current at the centre of its pins, so it counts a drop in
the partition's own M6 as the top's and concentrates 0.36 A on two straps.
The row in ``signoff/pending`` is therefore marked as a fault of the check.
What is left once the centre segment is taken out, 9 to 26 mV (1.3% to
3.7%), is the top's share from M7 to the bumps and stays over 2.0% on
the worst block. That part needs the bump pitch and the M8 and M9 grid derived
again at the unit's 1.18 W, as the integration notes say.

Not done
--------

No stand-in check of the project with the partitions' power spread over their
pins was written, and no grid change was tried. A strap of each rail on each
partition's centre line would remove the centre segment from the check's
figure without changing the drop that the layout has, so it was not made.
