Block IR drop at the channel ends and over the register files
=============================================================

The whole sign-off run on block_11 read 1.96% (13.7 mV) on VDD and 1.65% on
VSS against the partition's 0.5%, at the clock leaf buffers in the channel
between the lower register files (run record Block IR drop and the M5 strap
pitch). The causes were
read from that run's ``ir/VDD.current.csv`` and the layer resistances in its
``ir/VDD.tcl``.

Diagnosis
---------

The worst nodes, ``clkbuf_leaf_262_clk`` and ``clkbuf_leaf_318_clk`` at
(62.91, 49.95) um, share the VDD rail at y = 49.95 um in the channel from
61.24 to 69.88 um. The macro halo cuts that channel's rows to 62.37 to
68.80 um. With the 5.4 um M5 pitch, each of the four pin channels gets one M2
to M5 stack a rail, here at x = 67.452 um, 4.5 um from the two buffers at the
rail's far end. The other straps fall in a halo, where there are no rails, or
over the macros. The path splits roughly as follows:

================================================  =========================================  ========
Segment                                           Resistance                                 Drop
================================================  =========================================  ========
M1 and M2 rail, 18 nm, 4.5 um                     about 28 ohm/um together                   10 mV
stack, VIA23 3 cuts, VIA34 and VIA45 2 cuts each  about 20 ohm (17.2, 17.2, 11.8 ohm a cut)  2.5 mV
M5 strap 0.12 um and V5 2 cuts                    0.463 ohm/sq, 11.8 ohm a cut               the rest
================================================  =========================================  ========

The register files hide a second cause. Each ``fakeregfile_128x64`` draws
11.6 mW in the workload (16.6 mA), not the 3 mW of the estimate. A file
crossed by one core strap read 10.6 mV (``u_buffer_bank0_word6``, six V5
vias at 2.5 to 2.8 mA each). Files crossed by two read 6.3 to 6.8 mV.

Tries
-----

Each try adds to ``flow/power.tcl``, switched on by settings in
``flow/mcr_block.tcl``. Some tries give each macro M5 pairs of its own at a
fixed pitch. Some add an M5 pair, 0.312 um wide, at each row end that a macro
cuts, unless a core pair lies within a set reach. A second pdngen pass then
joins the new pairs to the rails and the M6 straps. Drops and slack are
sign-off's (``--only ir,slack``), and router markers are the flow's.

=========  =========================================  ================  ===================  =======  ======
Run        Change                                     VDD / VSS drop    Setup SS WNS / TNS   Hold     Router
                                                                                                      DRC
=========  =========================================  ================  ===================  =======  ======
block_11   landed grid                                1.96% / 1.65%     +5.1 / 0 ps          4.6 ps   0
block_13   channel pairs 0.24 um wide                 not run           -2.8 / -21.4 ps at   not run  270 to
                                                                        global route                  390
block_14   macro pairs 0.216 um at 1.92 um, channel   0.43% / 0.42%     -55.2 / -362.6 ps    9.0 ps   0
           pairs within 1.5 um (two extra in north)
block_15   block_14 without the extra north pairs     0.48% / 0.51%     -16.6 / -184.5 ps    8.8 ps   0
block_16   macro pairs 0.12 um at 1.8 um, first       0.515% / 0.524%   -7.5 / -76.2 ps      6.8 ps   0
           pair clear of a neighbour's halo
block_17   block_16 with a 1.0 um reach               not run           -3.4 / -14.1 ps at   not run  19
                                                                        global route                  shorts
=========  =========================================  ================  ===================  =======  ======

Block_13 used a width that the kit's M5 width table does not allow, and its
detailed routing did not close. Block_17 ended with 19
shorts after the ECO stage, and extraction stopped on them. The picture shows
block_16's channel at 50 to 75 um in x and 40 to 60 um in y, with its
channel-end pair beside the west register file and the macro pairs over
both files.

.. image:: mcr_block_ir_channel.png
   :width: 500

Setup
-----

Every failing path of these tries runs from the ``db_data`` and ``cfg``
inputs to the write registers in the north channels, under the north macro
row that the distribution bus crosses. Global routing there already reaches
120% at (83, 150) um. Each M5 pair added near the north channel ends made the
detailed routes detour. In block_14 one of these nets (``net3167``) is 128 um
long, against 56 um in block_11. Global-route timing, -2.8 to -6.5 ps in every
try, did not show this. Only the extracted routes did.

Result
------

The drop fell by a factor of about four, but no try met the limit and setup
together. The core grid leaves a floor of 3.0 to 3.6 mV at clock leaf buffers
2.2 to 2.7 um from a stack and in the top rows, 3.3 um above the last M6
strap. A pass needs lower-resistance stacks or a little more strap in the core
grid, and setup margin on the distribution bus inputs into the north
channels. Block_16's scripts are kept as ``runs/mcr_block_ir_channel.patch``
(``git apply`` on the flow scripts) and are not in the build, which keeps
block_11. The same two causes were found at the ingress's staging register
files (10.6 mW each, 11.8 mV) and at ``clkbuf_leaf_29_clk``, 3.5 um from its
channel's one strap. The ingress was not changed.
