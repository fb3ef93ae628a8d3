Top last repair: partition pins, slews and the crossings
========================================================

Sign-off's whole run on top_41 left four kinds of miss at the top. Setup
failed by 16.9 ps on six paths from block 3 into the bridge and one from the
distribution station into block 3. Three data pins of ``u_db_station`` had
slews up to 332 ps against 320 ps. Hold at FF failed by 8.1 ps from
``axi_rst_n`` to ``u_axi_bridge.u_core.reset_n``. The port registers of clk
were 43.1 ps apart at FF against 32 ps. The first three were taken in the
last repair on the routed database (``flow/top/eco.tcl``), and the runs here
start from top_41's detailed route unless stated.

Setup through the partition pins
--------------------------------

On the worst path the block's output pin itself was slow::

    1   32.9252    0.1584    0.4549    0.9565 v u_block3/cfg_rdata[23] (mcr_block)
    1   30.5853    0.0312    0.0919    1.0484 v load_slew6614/Y (BUFx12f_ASAP7_75t_SL)

The block drives ``cfg_rdata`` from a cell sized for its own budget and the
4 fF load of its constraints. The top's first repeater stood 92 um away, so the
pin saw 33 fF and a 158 ps edge, 80 ps later than into a short wire. On the
path into block 3, ``u_block3/db_data[450]`` received a 106 ps edge, which the
block's setup arc charges at 107 ps. The repair now puts a buffer at each
partition pin that lies on a path with less than 10 ps of setup slack, has an
edge slower than 80 ps, and whose net reaches more than 40 um from it. The
repair that follows sizes the buffer. Without the reach rule (top_46), the
buffers also went onto the feedthrough pins of block 0, whose load sits next
to the pin, and cost the passing bus 38 ps.

Slews and the scan enable tree
------------------------------

The router's extraction gives some nets up to 0.69 times sign-off's
capacitance (run record Top timing, flow against sign-off), so the last repair
now holds slews under 260 ps instead of the library's 320 ps. In top_47 that
cleared the three data pins, but sign-off then found 31 scan enable pins of
``u_pb_stage1`` at 334 ps. The case analysis that holds ``scan_en`` low in
functional mode also hides its tree's slews from the repair. Freeing
``scan_en`` for the whole repair (top_50) made its tree a timing path, and
setup fell to -315 ps. The tree's limits are now repaired once with
``scan_en`` free, before the routing of the last repair, and setup with it
held.

Hold on the crossings into clk
------------------------------

At FF sign-off's clock reaches the bridge's clk registers 15 ps later than the
router's extraction gives. The last repair therefore adds 15 ps of hold
uncertainty at the clk registers of those crossings from axi_clk that miss
that margin, where their setup slack is at least 10 ps. Given to every such
crossing (top_46), the hold cells took 29 ps of setup from the request paths
of the bridge. In top_51 two endpoints got the margin, but the repair could
not meet it on ``reset_n``, whose setup slack at SS is only 12.7 ps while the
hold cells cost about twice their FF delay at SS. Sign-off still reads
-7.9 ps there. The window is narrow because the 27-stage BUFx4 chain that
delays axi_clk speeds up from SS to FF by more than the clk trunk does.

Sign-off's run on top_53 also gave that path 31.3 ps of setup at SS, where
the flow read 12.7 ps: its extraction puts the bridge's clk registers later
at both corners. In top_55 the last repair therefore takes those registers
15 ps later for setup too, by 15 ps less setup uncertainty beside the 15 ps
more hold uncertainty. The hold cells then fit, and sign-off reads +9.7 ps of
setup and +2.0 ps of hold on ``reset_n``. The last repair changed 64 cells
against top_53. The
flow's own final report and flat timing, which keep the full uncertainty on
the router's extraction, now read -8.4 ps of setup on that path, and both
are listed in ``signoff/pending``.

Port skew at FF
---------------

The flow now reports the clock spread of the 1,155 port registers at each
corner (``final_port_skew.rpt``), the same set that sign-off counts. On top_51
it reads 26.2 ps at SS and 38.0 ps at FF, and sign-off 44.7 ps at FF. The
cause is one clock wire of 288 um from ``clkbuf_7_1_0_clk`` into
``u_pb_stage2``'s branch, which the last repair halves after the balance.
Wire delay hardly changes from SS to FF, so that branch ends late at FF once
the trees are balanced at SS. Two structural tries were made, and both were
dropped:

- Top_48 cut every clock wire longer than 60 um into 60 um segments before the
  balance (15 buffers). The flow's spread fell to 15.5 ps at SS and 19.8 ps at
  FF. The trunk to the bridge changed with it, and hold on ``reset_n`` fell to
  -12.1 ps in the flow.
- Top_52 cut only wires longer than 200 um, which gave four buffers on the
  branch of ``u_pb_stage2`` alone. After the balance and the repair,
  detailed routing left 3,141 markers, nearly all within 20 um of the west
  edge among the ``mci_data`` inputs, and the last repair stopped on them.
  Why the repair crowded that strip in this run and not in top_51 was not
  traced.

Top_49 also tried to make axi_clk track clk by running it through a copy of
the clk trunk that feeds the bridge. Routed, axi_clk reached the bridge 137 ps
after clk, and setup fell to -246.9 ps. Changing the stage count of the
passing-bus leaves cannot help, since the FF spread of about 76 ps between
``u_pb_stage1`` and ``u_pb_stage2`` shrinks by only 15 ps per BUFx4 stage
while the path between the two stages, at 19.5 ps of setup, loses 25.5 ps.

Runs
----

Flow figures are the finish stage's. Sign-off figures come from
``--only slack,clocks,electrical``, and for top_53 from the whole run
(run record Whole sign-off runs).

=======  ==========================================  ==========  ==========  ============  =============  ========
Run      Change                                      Flow setup  Flow hold   Sign-off      Sign-off hold  Port skew
                                                     (ps)        (ps)        setup (ps)    FF (ps)        FF (ps)
=======  ==========================================  ==========  ==========  ============  =============  ========
top_41   previous last repair                        -19.0       +5.2        -16.9         -8.1           43.1
top_46   pin buffers, crossing margin on all         -38.5       not read    not run       not run        not run
top_47   pin buffers within reach, margin where      +6.1        +5.1        +1.9          -8.1           44.4
         setup has 40 ps, slews under 260 ps
top_48   top_47 and 60 um clock wires before the     +0.4        -12.1       not run       not run        19.8
         balance                                                                                          (flow)
top_49   top_48 and axi_clk along the clk trunk      -246.9      +4.8        not run       not run        14.1
                                                                                                          (flow)
top_50   top_47 with scan_en free in the repair      -27.2       not read    not run       not run        not run
                                                     (repair)
top_51   scan enable tree repaired apart, margin     +6.5        +5.2        +1.8          -7.9           44.7
         where setup has 10 ps
top_52   top_51 and 60 um segments on wires over     stopped     stopped     not run       not run        not run
         200 um before the balance
top_53   top_51 on the final scripts                 +6.5        +5.2        +1.8          -7.9           44.7
top_55   top_53 with the crossings' setup            -8.4        +5.2        +1.8          +2.0           44.7
         uncertainty 15 ps lower
=======  ==========================================  ==========  ==========  ============  =============  ========

In top_47 and top_51 sign-off passed the electrical check except the scan
enable pins of top_47, and port skew at TT rose to 33.2 and 33.5 ps against
32 ps (31.9 ps in top_41). Top_53 reproduces top_51's DEF byte for byte. Flat
timing of top_53 (``make flat-timing``) meets setup at SS by 2.0 ps and hold
at FF by 5.2 ps in both modes. It reads the router's extraction, so it does
not show the ``reset_n`` miss that sign-off's extraction gives.

Not done
--------

The port skew comes from a clock branch whose share of wire differs from
the rest, and the ``reset_n`` crossing holds only because the last repair
allows for sign-off's extraction. A delay chain for axi_clk
that is built like the clk trunk, and a balance that counts the FF corner,
were not tried past the runs above. The last repair still times on the
router's extraction.
