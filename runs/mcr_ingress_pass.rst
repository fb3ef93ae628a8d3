Ingress at the die-area goal with the staging file grid
=======================================================

Run ingress_21 puts the grid of run ingress_17 (run record Ingress IR drop at
the staging register files) on the outline of run ingress_11 (run record
Ingress outline at the die-area goal). The die is 53.136 by 216.0 um
(11,477.4 um2), with the twelve macros where ingress_11 placed them. The
two patches (``runs/mcr_ingress_outline.patch``, then
``runs/mcr_ingress_ir.patch``) were applied unchanged first, and the grid was
then fitted to the new macro positions in three steps.

Diagnosis
---------

With both scripts as they were (ingress_18), detailed routing left 1,018
markers, largely on M5 and V5 and between x = 20 and 55 um and y = 110 and
140 um, and the ECO stage stopped in extraction::

    [WARNING DRT-9910] 1018 violations are left after 5 rounds; this call does not close the route.
    [ERROR RCX-0577] 332 faults of the layout; no parasitics are kept.

In the new outline the group table stands across the path of the
distribution bus. Two SRAMs fill the west and east of the core between
y = 129.6 and 171.6 um, and the bus pins start above the east one. The
output register was placed below it, so the 576-bit bus climbs through the
15.4 um channel between the SRAMs and over the east SRAM on M5, the only
vertical layer above a macro. The 0.312 um pairs at 1.8 um, which ingress_17
gave to every macro, take 42% of those M5 tracks. Global routing showed it
first (146% of what detailed routing can fill near (18.2, 118.6) um, 20% of
the die above 100%, and -79.4 ps on ``db_data[279]``).

The pairs are needed over the staging register files only, which draw 15 mA
each. The group table SRAMs draw 5 mW, so they keep only the core straps at
4.32 um that cross them (new setting ``macro_strap_masters``). That run
(ingress_19) routed with three markers, all on the grid itself::

    violation type: Short
        srcs: net:VDD net:VSS
        bbox = (41.3060, 2.1600) - (41.4000, 59.5000) on Layer M5

West of the east staging column a core pair straddles the macro halo. The
halo removes its VDD strap and keeps its VSS strap, and the channel-end pair
that replaces it was drawn over the lone VSS strap. The channel-end pairs now
step inward past any strap in their way (ingress_20, no marker).

Sign-off on ingress_19 read 0.42% on VDD and 0.64% on VSS::

    fail drop/VSS: 0.64043 % (at most 0.5), 4.48 mV at clkbuf_leaf_109_clk (38.448, 173.34)

All 77 VSS terminals above 2.5 mV lay in the rows east of the last staging
word (``u_staging.g_word[7]``, x = 37 to 41 um, y = 172 to 200 um). The core
VSS strap at x = 36.96 um lies on that word's halo and starts at y = 200.9 um,
while its VDD partner runs from 173 um. The script took the pair's extent
from the VDD strap, so it counted the rows as served. A pair now spans only
where both of its straps run, and those rows get a channel-end pair at
x = 37.34 to 37.66 um (ingress_21).

Tries
-----

Figures at global route are the flow's worst path apart from the
feedthrough. Drops, setup at SS and hold (worst corner) are sign-off's, from
``--only ir,slack`` for ingress_19 and from the whole run for ingress_21.
Router markers are the flow's, after detailed routing.

==========  ================================  =============  ==============  ===============  ==============  ======
Run         Change                            Die (um2)      Global route    VDD / VSS drop   Setup / hold    Router
                                                             (ps)                             (ps)            DRC
==========  ================================  =============  ==============  ===============  ==============  ======
ingress_10  landed outline and grid           13,063.7       +8.4            1.68% / 1.65%    +15.3 / +9.7    1
ingress_11  outline of the die-area goal      11,477.4       not recorded    2.28% / 2.25%    +15.7 / +8.9    0
ingress_17  grid of the staging files         13,063.7       +6.9            0.38% / 0.38%    +12.5 / +10.2   0
ingress_18  ingress_11 with ingress_17        11,477.4       -79.4           not run          not run         1,018
ingress_19  pairs over the staging files      11,477.4       -17.8           0.42% / 0.64%    +9.5 / +9.3     3
            only
ingress_20  channel-end pairs step past       11,477.4       -17.8           not run          not run         0
            a lone strap
ingress_21  pairs span where both straps run  11,477.4       -15.5           0.42% / 0.43%    +18.9 / +9.0    0
==========  ================================  =============  ==============  ===============  ==============  ======

The global-route misses are on the distribution bus outputs
(``u_issue.db_data`` to ``db_data``), and repair on the extracted routes
closes them. In ingress_21 the worst register path after that repair is
+5.3 ps on the same outputs. The flow's timer still reads the feedthrough
at -10.8 ps of setup and -10.9 ps (SS) and -8.9 ps (FF) of hold, where
sign-off meets it (``signoff/pending``).

.. image:: mcr_ingress_pass.png
   :width: 200

Abstract
--------

The top is rebuilt on these views, so the changes against ingress_10 are
listed here. The LEF is 53.136 by 216.0 um in place of 60.48 by 216.0 um.
Its obstructions still cover the whole outline on M1 to M6. The 41 M6 straps
of each supply keep their heights and end at x = 50.976 um. The
passing-bus pins keep their heights. The pins that the outline moved are
the distribution bus, credit and configuration pins on the east edge, which
start above the east SRAM at y = 174.9 um in place of 170.6 um (up to 29 um
moved), the multicast ingress pins (up to 2.3 um) and the north pins
(``clk`` 0.2 um, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` up to
24 um).

The clock insertion of the timing views, at zero input slew:

=======  ==================  ==================
Corner   ingress_10 (ps)     ingress_21 (ps)
         min / max           min / max
=======  ==================  ==================
SS       199.5 / 228.7       188.7 / 228.0
FF       120.5 / 140.4       112.9 / 141.0
TT       149.5 / 171.8       140.5 / 172.9
=======  ==================  ==================

The latest arrival stays within 1.1 ps of ingress_10. The earliest comes 8 to
11 ps sooner. The clock tree script was not changed.

Result
------

The whole sign-off run on ingress_21 passes ir at 0.420% on VDD (2.94 mV)
and 0.427% on VSS (2.99 mV), both at ``u_group_table.g_macro[2]``, the
die-area goal at 11,477 um2, slack (setup +18.9 ps at SS on
``u_group_table.g_macro[3].u_ram.rdata[3]`` to ``result_entry[2]``, hold
+9.0 ps at FF on ``pbf_in[146]`` to ``pbf_out[146]``), routing with no
marker, DRC, LVS, electrical, clocks, equivalence and the testbench. The
staging register files read 2.74 mV at most and the cells 2.91 mV
(``clkbuf_leaf_28_clk``, VDD). The floorplan check passes at 68.0% placed,
and the route check passes with the three feedthrough rows listed.

The verdict is SIGNOFF FAIL, on items that the new layout made stale:

======================================================  ===================================================
Item                                                    Cause
======================================================  ===================================================
routing: pending/rules/Lef58CutSpacingTable/V5          no V5 marker, so the pending row is stale
ir: pending/drop/VDD, pending/drop/VSS                  both rails pass, so the pending rows are stale
goals: pending/die_area_um2                             the goal passes, so the pending row is stale
record: die_area_um2, core_area_um2                     11,477 and 10,333 um2 against 13,064 and 11,888 um2
                                                        recorded for ingress_10
======================================================  ===================================================

The four stale rows, the floorplan check's utilization row and the route
check's marker row are removed from ``signoff/pending``, and the feedthrough
rows carry ingress_21's figures. The recorded figures were not rewritten.

Not checked
-----------

The top was not rebuilt on this partition, so flat timing, the top's IR
drop and the port skew through the hierarchy were not measured.
