Top timing, flow against sign-off
=================================

The flow's last repair met every path of top_36 (+2.3 ps at SS, +5.2 ps hold),
while the sign-off command's whole run on the same layout read -19.9 ps of
setup on 297 input endpoints and -8.0 ps of hold at FF on ``axi_rst_n``. Both
were compared on top_36's routed database, the flow's extraction and its
constraints, in a session of the flow's timer with SS and FF loaded.

Reference register
------------------

The input and output budgets count from a reference register near the mean
clock arrival of the level's registers. Sign-off times one corner a session
and takes the register nearest that corner's mean. The flow loads SS and FF
together, where the constraints take the one register whose distance from
either mean is least:

===========  ==========================================  ==================
Clock, run   Register                                    Arrival (SS, late)
===========  ==========================================  ==================
clk, flow    ``u_axi_bridge.u_core.active[1]``           742.6 ps
clk, SS      ``u_pb_stage2.data_out[329]`` (sign-off)    777.7 ps
clk, SS      ``u_pb_stage2.data_out[329]`` (flow)        767.4 ps
===========  ==========================================  ==================

Of the 35.1 ps between the two sessions' launch times, 24.8 ps come from the
choice of register and 10.3 ps from the clock tree's delays. The reference
choice was fixed. The constraints now take the late bounds from
``budget_reference`` where the flow sets it, and the flow sets it to the
register nearest the SS mean for ``-max`` and the FF mean for ``-min``
(``read_budgets`` in ``flow/top/open.tcl``). On top_36 that gave::

    clk max budgets from u_pb_stage2.data_out[393]$_DFF_P_/CLK, 719.3 ps at ss
    clk min budgets from u_axi_bridge.u_core.answer_rdata[14]$_DFFE_PP_/CLK, 438.3 ps at ff
    before: setup 2.3 hold 5.2
    after: setup -17.4 hold 5.2 tns -675.9

so the flow then read -17.4 ps where sign-off read -19.9 ps.

Clock delays
------------

The rest is in the clock tree. Stage by stage, sign-off's delays on the path
to ``u_pb_stage2.data_out[329]`` match the flow's within 4 ps except at
``clkbuf_6_2_0_clk`` (72.8 against 64.1 ps). At FF the clock of
``u_axi_bridge.u_core.reset_n`` arrives at 477.1 ps in sign-off and 462.3 ps
in the flow, while the launch from ``axi_clk`` agrees within 1 ps (373.5 and
373.0 ps). That 15 ps is the whole difference on the ``axi_rst_n`` hold path
(-8.0 ps against +8.5 ps). The two extractions differ by net, not by a
common factor: ``clknet_5_2__f_clk`` has 31.3 fF in sign-off's and 27.6 fF
in the flow's, ``clknet_13_7__f_clk`` 7.3 and 8.1 fF. No margin was added for
this, since a hold margin of 15 ps on every endpoint would put delay cells on
thousands of paths that sign-off passes.

Runs
----

=======  ==============================================  ========  ==========  =========
Run      Change                                          WNS (ps)  TNS (ps)    Hold (ps)
=======  ==============================================  ========  ==========  =========
top_36   as landed, one reference register               +2.3      0.0         5.2
top_40   SS and FF references from the tree stage on,    -133.5    -13,177.9   5.1
         V6 cuts of the supply stacks at 0.078 um
top_41   top_36 to detailed routing, SS and FF           -19.0     -73.2       5.2
         references in the last repair
top_42   top_41's repair, V6 cuts at 0.078 um            -42.5     -8,294.4    5.0
=======  ==============================================  ========  ==========  =========

The references at the tree stage (top_40) changed the repair there, and the
routed trees came out with their leaves from 690 to 864 ps before the second
balance. The crossings from ``clk`` to ``axi_clk`` in the bridge then missed
by 133 ps, since the ``axi_clk`` chain had been set before ``clk`` was
balanced again. Spreading the V6 cuts (top_42) moved the trees as in top_39.
Both were dropped. Top_41 keeps top_36's layout up to detailed routing and
repairs against the per-corner references. Its first round was kept at a
setup slack of -23.142 ps (total -96.946 ps), the second at -19.303 ps (total
of -88.445 ps), both with 5.151 ps of hold slack, and the third was undone for
too little gain.

The input paths into the ingress were repaired, and five paths from block 3
to the bridge and one from ``u_db_station`` to block 3 were left, the worst
-19.0 ps into ``u_axi_bridge.u_core.answer_rdata[23]``. Flat timing of top_41
(``make flat-timing``) reads -18.8 ps at SS on 7 endpoints, against -20.1 ps
on 246 for top_36, and meets hold in both modes at SS and FF. The ECO stage
ran the same at 4 and 6 threads.

All runs keep the clock through the hierarchy as top_36 built it, 716 to
794 ps at SS. The derate on the unshared part of that latency costs 51 ps on
block 3's outputs into the bridge, and a structure from the unit's centre
saves about 10 ps of it (run record Top clock through the hierarchy).

Extraction
----------

The three slews over 320 ps and the clock delays that differ by net come from
the extraction. The sign-off command extracts with the installed OpenROAD,
and the flow with the router's own extraction, both from the same rules file.
On top_41's final layout the two were compared net by net::

    net48301 (hold48300/Y to u_db_station.db_data_out[442]/D)
        router 13.94 fF, OpenROAD 16.97 fF, sign-off 16.97 fF

Over the 7,981 nets above 2 fF, OpenROAD's total capacitance is 0.95 of the
router's at the median, and the ratio spreads from 0.69 to 1.46 by net. The
flow reads 273 ps of slew on ``hold48300/Y``, sign-off 330 ps, so a slew
margin in the last repair misses the pins whose wires the router's
extraction reads light. Taking the last repair's parasitics from OpenROAD
instead was not tried, since the router's repair rounds extract on their
own.
