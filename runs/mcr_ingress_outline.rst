Ingress outline at the die-area goal
====================================

The specification's limits carry a die-area goal of at most 11,500 um2 for
the ingress. Run ingress_10 was 60.48 by 216.0 um (13,063.7 um2), because the
group table's two SRAM pairs stood flush with the west edge and 14 um of
output register had to fit between them and the east edge (run record Ingress
width). Its one V5 cut-spacing marker lay on the feedthrough net
``pbf_out[155]``.

The ingress stays full height at the west of the unit, so the goal sets the
width. The floorplan now lowers the die width to the goal
(``max_die_area`` in ``flow/mcr_ingress.tcl``), which gives 53.136 by
216.0 um and a core 48.816 um wide. The current scan netlist packs that core
to about 66% at the floorplan, above its 64% start, since the goal was set
from a smaller netlist. At this width the passing-bus band (70 to 125 um)
cannot be kept free of macros under the 14 um edge rule, so one SRAM stands
in the band in both attempts below.

Attempts
--------

Attempt 1 stacked three back-to-back staging pairs from the south, 14 um in
from the west edge, with two words flush east. One SRAM stood in the band on
that column, two faced each other across a 15.4 um channel above it, and the
fourth stood flush north. Detailed routing left 667 markers where the band's
SRAM met the east SRAM above it and at the band's east pins. The output
register had been placed in the band, and ``u_issue.db_data[206]`` detoured
around both SRAMs to its port. The ECO stage then stopped on the layout's
faults in extraction, so it has no GDS.

Attempt 2 (run ingress_11) keeps two back-to-back staging pairs and two words
flush east in the south. One SRAM stands in the band with one staging word
above it, so the channel between the SRAMs above stays open to the band. Two
SRAMs are stacked in the north-west corner and the third stands flush east.
The last staging word stands beside the north-west SRAM, 14 um below the north
edge, and the chain-0 scan ports stand over the flops nearest them. The
distribution bus pins start above the east SRAM.

.. image:: mcr_ingress_outline.png
   :width: 200

=============================  ====================  =============  ===================
Figure                         ingress_10            Attempt 1      ingress_11
=============================  ====================  =============  ===================
die (um2)                      13,063.7              11,477.4       11,477.4
placed utilization             0.595                 0.681          0.680
flow WNS / TNS (ps)            -14.5 / -4,999.5      -152.5 at      -14.4 / -5,610.2
                               (feedthrough)         global route   (feedthrough)
flow hold SS / FF (ps)         -11.3 / -8.6          +11.3 FF at    -15.5 / -11.7
                                                     global route
router DRC markers             1 (V5)                667            0
sign-off setup / hold (ps)     +15.3 / +9.7          not run        +15.7 / +8.9
sign-off IR drop VDD / VSS     1.68% / 1.65%         not run        2.28% / 2.25%
=============================  ====================  =============  ===================

The flow's negative figures of both layouts are on the passing-bus
feedthrough, which the flow's timer reads about 33 ps narrower than sign-off
(``signoff/pending``). Sign-off's whole run on attempt 2 passed goals, slack,
clocks, electrical, routing, DRC and LVS, and failed only the rows that the
new layout had made stale, the figures recorded for the old outline, and the
IR drop, which rose because six of the eight register files now sit in the
south 56 um.

V5 marker
---------

The marker on ``pbf_out[155]`` was neither at the pin nor in the 96 nm gap
between stacked macros. It lay between two VIA56 cuts of the net's own
one-track M6 jog, 32 nm apart, over the staging register file
``u_staging.g_word[4]``. The jog was forced because ``pbf_out[150]`` took its
M6 track, and over the two staging pairs in the band M1 to M4 are blocked, so
the feedthrough and the staging wiring competed for M6 alone. With only one
macro column in the band, attempt 2 routes without a marker.

Not taken into the build
------------------------

The unit was built once on ingress_11 (run top_43, with the last repair of
top_41). The top's floorplan follows the ingress's width, so the die came to
681.4 by 224.1 um and every placement moved. The flow's timing missed setup
by 49.3 ps (TNS -2,547 ps), on block 3's outputs into the bridge and on
``pb_in`` into ``u_pb_stage1``, and left 30 slews up to 434 ps on the scan
enable of ``u_pb_stage1``. The build therefore keeps ingress_10, and the goal
stands in ``signoff/pending``. Attempt 2 is kept as
``runs/mcr_ingress_outline.patch``, which ``git apply`` puts on the flow
scripts to rebuild ingress_11 and top_43.
