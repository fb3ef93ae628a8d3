Block routing at the register file pins
=======================================

The block holds two rows of nine 128x64 register files and the subset table.
Each register file has its signal pins on M4 along one edge, as 24 nm squares
on every third track, and its supply bars start 48 nm inside that edge. The
mirrored pairs face each other across an 8.64 um pin channel.

.. image:: mcr_block_pin_columns.png

Run block_7 went through the clock tree and global routing without overflow
(5.1% of the die above what detailed routing can fill), but detailed routing
stopped after six rounds with 3,451 violations, 3,089 of them on M4 and every
one at a pin column of a register file:

::

    Short  (19.2080, 18.3840) - (19.2250, ...) on M4   net:_15319_ net:VSS
    Lef58EolKeepOut (19.2080, 18.8160) ...      on M4   net:_15322_ net:VDD

The router entered each pin from the M5 track that runs over the pin column
and closed the via with a minimum-area patch on M4. The patch reached 65 nm
into the macro and touched or crowded the supply bars behind the pin
(``RECT ( 3 -12 53 12 )`` on ``rdata_out[0]``). Higher router effort,
off-track spreading and a lower M4 capacity in global routing all left the
same 3,451. M4 blockages inside the macro made it worse (11,012 and 13,586),
because they stand against the pins themselves.

Run block_8 blocks M5 for 36 nm either side of each macro's pin edge during
detailed routing and the ECO, and removes the blockages before fill. Every pin
is then entered on M4 from outside the macro, and the route closed with no
violation. The same rule left the ingress with only the violations of its
stacked macros (see below).

=========  ===============================  ==============  ==========
Run        Pin column                        Router DRC      Route time
=========  ===============================  ==============  ==========
block_7    M5 free                           3,451           32 s
block_8    M5 blocked 36 nm each side        0               40 s
=========  ===============================  ==============  ==========

Timing
------

Sign-off on block_8 failed setup by 1.4 ps on two paths from ``db_data`` into
``u_write.bus_data``, each through a hold buffer and a BUFx2 port buffer
driving 14.7 fF. The ECO stage repairs on the extracted routes and routes
again, and of its rounds it kept one that added 465 cells. Sign-off then
passed timing.

=========  ==========  ==============  ===========  ==========
Run        Setup SS    Hold (FF)       Router DRC   Cells
=========  ==========  ==============  ===========  ==========
block_8    -1.4 ps     +6.0 ps         0            58,621
block_9    +5.0 ps     +6.0 ps         0            59,086
block_10   +6.2 ps     +4.5 ps         0            59,081
block_11   +5.1 ps     +4.6 ps         0            58,622
=========  ==========  ==============  ===========  ==========

Run block_10 takes the passing-bus feedthrough out of the ECO's repair, as the
ingress needed (see the ingress passing-bus record). Run block_11 is the same
flow on the revised RTL, with the ECO's hold margin raised from 8 to 12 ps. In
both the worst hold paths are ``db_data`` inputs at FF, whose setup at SS has
about 5 ps as well, and the repair added no more delay there.

In block_11 the clock reaches the registers at 261 ps on average at SS
(194 ps at TT, 156 ps at FF), with 16.6 ps of skew, port registers within
7.0 ps of the mean and a clock slew of 30 ps at typical, as in block_8.

Ingress
-------

The ingress routed to eight router violations (two in sign-off's routing
check), all at macros that stand without a gap. The staging register files are
stacked at a pitch of 28.032 um for a height of 28 um, and the group table
SRAMs at exactly their height, so the M4 obstructions of neighbours are 32 nm
and 0 nm apart. A trial with 96 nm added to both stacking pitches (in the
ingress macro placement script, not part of this run) routed with no violation
and left timing as it was.

Not checked
-----------

The whole sign-off of block_9 passed DRC, LVS, routing, slack, clocks and the
views. Its testbench, coverage, mutant, gate simulation, power and IR checks
did not run, because the bench does not build (``fakeregfile_64x64`` has no
macro entry in the block's configuration). Flat timing of the top with these
blocks was not run.
