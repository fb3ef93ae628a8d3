Ingress IR drop at the staging register files
=============================================

The whole sign-off run on ingress_10 read 1.68% (11.8 mV) on VDD and 1.65%
on VSS against the partition's 0.5%, at the staging register files::

    fail drop/VDD: 1.6821 % (at most 0.5), 11.8 mV at u_staging.g_word[3].u_rf.u_macro (37.34, 44.208)
    fail drop/VSS: 1.6489 % (at most 0.5), 11.5 mV at u_staging.g_word[5].u_rf.u_macro (37.34, 72.336)

The causes were read from that run's ``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``, with the layer resistances in its ``ir/VDD.tcl``.
They are the two that the block showed (run record Block IR drop at the
channel ends and over the register files), and a third in the open logic.

Diagnosis
---------

Each ``fakeregfile_64x64`` draws 10.56 mW (15.1 mA) in the workload. Its 18
VDD pins are M4 bars 96 nm wide, and the analysis joins them at the file's
centre, so each bar carries its share from there to the straps. Over
``u_staging.g_word[3]`` only two core M5 straps cross the bars, at x = 35.05
and 40.45 um, 2.3 and 3.1 um from the centre at 37.34 um. The 36 VIA45 vias
carry 0.34 to 0.61 mA each, and the ten V5 vias up to 1.59 mA. On the bar at
y = 46.51 um the drop splits as follows:

=====================================  ====================  ========
Segment                                Resistance            Drop
=====================================  ====================  ========
M4 bar, 2.29 um at 0.55 mA             11.6 ohm              6.4 mV
VIA45, two cuts                        5.9 ohm               3.3 mV
M5 strap 0.26 um, then V5              1.0 and 0.7 ohm       2.1 mV
=====================================  ====================  ========

The four group table macros read 3.85 mV on VDD, also over the limit.

Away from the macros, 502 cell terminals were above 3.5 mV on VDD and 432 on
VSS. The worst, ``clkbuf_leaf_29_clk`` at (26.19, 28.35) um, read 6.4 mV. It
sits in the staging pin channel, whose rows (25.6 to 32.1 um) reach the grid
only through the one core pair at 29.4 to 29.7 um, 3.4 um away. The rows
east of the east staging column (from 42.6 um, with the nearest pair at
45.6 um) read up to 4.7 mV, and the group table channel up to 5.6 mV.

Tries
-----

Every try adds to ``flow/power.tcl``, switched on by settings in
``flow/mcr_ingress.tcl``. The block's trial grid supplies the per-macro M5
pairs and the channel-end pairs (``macro_strap_pitch``,
``channel_strap_reach``). New settings give the pairs' width and offset
(``macro_strap_width``, ``macro_strap_offset``), the macro grid's halo
(``macro_grid_halo``) and the core M5 pitch (``core_strap_pitch``). Without
them the grid is the landed one: the block's power stage on its own taps
database gave the same database, byte for byte, from the landed script and
from the new one. Drops, setup at SS and hold (worst corner) are sign-off's
(``--only ir,slack``), for ingress_17 from its whole run. The global-route figures are the flow's worst
register or port path apart from the feedthrough, then the feedthrough
(``pbf_in`` to ``pbf_out``). Router markers are the flow's.

==========  ===============================  ==============  ==============  ==============  ======
Run         Change                           VDD / VSS drop  Setup / hold    Global route    Router
                                                             (ps)            (ps)            DRC
==========  ===============================  ==============  ==============  ==============  ======
ingress_10  landed grid                      1.68% / 1.65%   +15.3 / +9.7    +8.4 / -16.1    1
ingress_12  block trial settings: 0.12 um    0.87% / 0.86%   +13.1 / +9.6    +7.9 / -15.8    0
            pairs at 1.8 um, 1.5 um reach
ingress_13  0.312 um pairs at 1.8 um,        0.47% / 0.55%   +10.0 / +9.9    +9.5 / -25.1    0
            centred; grid halo 0.54 um
            above and below macros
ingress_14  ingress_13, core M5 at 3.6 um    0.38% / 0.38%   +2.2 / +10.1    +5.3 / -20.8    0
ingress_15  ingress_13, core M5 at 4.32 um   0.38% / 0.38%   +6.2 / +10.1    +0.5 / -21.5    0
ingress_17  ingress_15, channel-end pairs    0.38% / 0.38%   +12.5 / +10.2   +6.9 / -21.0    0
            0.12 um wide
==========  ===============================  ==============  ==============  ==============  ======

Ingress_12 cleared the channels (worst cell 2.7 mV on VDD) and halved the
drop at the files, to 6.1 mV. With a strap of 0.12 um, a VIA45 has two cuts,
and the nearest straps still stood 0.8 and 1.0 um from the file's centre.
Its macro pairs also cut the core straps at the group table's halo, 0.5 um
short of the last VSS rail below the table, which read 5.5 mV.

Ingress_13 widened the pairs to 0.312 um, which gives VIA45 five cuts and a
third of the strap resistance, and set the first strap 0.388 um from the
macro edge. Five pairs then stand on each 8.36 um file, the middle one over
its centre, and cover 42% of its M5 tracks. The files fell to 2.65 mV. A grid
halo of 0.54 um above and below the macros, under the row halo of 1.08 um,
lets the core straps reach the rail below the group table. The drop was
then in the open logic west of the staging column, at clock buffers half way
between core straps::

    fail drop/VSS: 0.54986 % (at most 0.5), 3.85 mV at clkbuf_leaf_52_clk (10.476, 48.6)

About 3 mV of that lies in the M1 and M2 rails, which carry 45 uA over 2.6 um
there. Ingress_14 and ingress_15 brought the core M5 pitch from 5.4 um down
to 3.6 and 4.32 um. Both pass at 2.65 mV (VDD) and 2.66 mV (VSS), at the
staging files, with every cell at 2.3 mV or less in ingress_15. Ingress_14
kept 2.2 ps of setup on ``mci_data[72]`` into ``u_receive.beat_data[72]``,
whose input path carries four hold buffers. Ingress_15 kept 6.2 ps on the
same kind of path.

The whole sign-off run on ingress_15 passed ir, slack, routing's rules and
LVS, but its DRC failed::

    fail rule/M4.W.3: 1294 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (31.59, 96.12) in mcr_ingress, ...

Every marker lies on a via stack of the channel-end pairs, at a rail. Their
VIA45 (five cuts on a 0.312 um strap) carries an M4 enclosure 96 nm tall,
the height of a macro bar, because the macro pairs of the same width made
that via first and the second pdngen pass took it by name. Channel-end pairs
0.216 um wide (ingress_16, flow only) got a four-cut VIA45 of the same
height, a via that the cut-off pair at the group table's east edge had
made. At 0.12 um (ingress_17) the stacks take the core straps' vias, with
M4 24 nm tall, as in ingress_10. The macro pairs keep the tall enclosure,
which lies on the macro's own bar.

Passing bus
-----------

The pairs over the staging files take M5 tracks that the feedthrough uses
for its jogs. The flow's feedthrough slack fell from -14.5 to -20.6 ps at
the finish stage in ingress_15 and to -19.9 ps in ingress_17
(``signoff/pending`` holds the flow's reading of the feedthrough), and sign-off's setup on the feedthrough stays positive. The
band routed with no marker in every try.

The V5 marker on ``pbf_out[155]`` is gone, and the net no longer jogs over a
staging file. In ingress_10 it left its M6 track at 84.944 um for 84.880 um
and came back over ``u_staging.g_word[4]``, because ``pbf_out[150]`` held the
track, and the two VIA56 cuts of the jog at 18.44 um stood 64 nm apart. In
ingress_17 the jog lies at 14.46 um, west of the staging column, and the net
returns to its track at 60.2 um, by the east pin. ``pbf_out[150]`` now
changes track at 21.47 um, over ``u_staging.g_word[4]``, and again at
27.13 um in the channel, with its VIA56 cuts 192 nm apart. The router leaves
no marker on either net.

Result
------

The whole sign-off run on ingress_17 passes ir at 0.379% on VDD (2.65 mV at
``u_staging.g_word[3]``) and 0.379% on VSS (2.66 mV at
``u_staging.g_word[4]``), slack (setup +12.5 ps at SS on ``pbf_in[374]`` to
``pbf_out[374]``, hold +10.2 ps at FF), DRC, LVS, electrical and clocks. The
router leaves no marker, and the floorplan check passes with its one pending
item. The verdict is SIGNOFF FAIL on three items, none of them the grid's:

=====================================================  =======================================================
Item                                                   Cause
=====================================================  =======================================================
routing: pending/rules/Lef58CutSpacingTable/V5         the V5 marker is gone, so its pending row is stale
record: wire_length_um                                 255,300 um against 241,670 um recorded for ingress_10
goals: die_area_um2 (open)                             the outline, unchanged at 13,064 um2
=====================================================  =======================================================

The project's route check also fails on the stale row
``flow.mcr_ingress.route_drc``.

Not taken into the build
------------------------

The unit was built once on ingress_17 (run top_54, with the last repair of
run top_53). The new pairs add no supply pins, and the M6 straps, the pins
and the outline are unchanged, and the view's clock latency is 4 ps shorter,
but the partition's abstract differs in its M5 obstructions. The top's
placement and clock tree came out differently, the first balance ended 80 ps
earlier than in top_53, and the last repair left the flow at -49.6 ps of
setup (``u_pb_stage2`` to ``pb_out``, launched 140 ps after the output
budget's reference register) with the port registers 57.6 ps apart at FF.
Why the top moved this far was not traced. The build keeps ingress_10, and
ingress_17's scripts are kept as ``runs/mcr_ingress_ir.patch`` (``git apply``
on the flow). The ingress's ir rows and the V5 row stay in
``signoff/pending`` with ingress_17's figures beside ingress_10's.

Not checked
-----------

Flat timing and the top's IR drop with this partition were not measured,
and no sign-off run was made on top_54.
