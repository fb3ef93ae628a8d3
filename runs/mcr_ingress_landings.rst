Supply via landings on the staging register files
=================================================

Sign-off's whole run on top_71 found 358 M4.W.3 markers inside the ingress's
outline, over its staging register files (record Top on the signed-off
partitions), while the ingress's own whole run on ingress_21 found none. This
record gives the cause and the fix (ingress_22).

What the check reads
--------------------

The kit's deck flags every M4 shape whose height is an even multiple of the
24 nm wire width, from 48 to 480 nm (M4.W.3). Sign-off runs the deck on
windows of 10 um: on all of them for a small die, else on 36 or a fifth,
whichever is more. The ingress has about 130 windows and was checked on 36; its
three windows over the staging files (centres at 38.2/34.4, 35.0/14.8 and
35.0/24.6 um in the ingress) lie beside the marker clusters that the top
found, so both of the ingress's runs missed them. Four of the top's 318
windows held them.

Cause
-----

The ingress's macro grid lands its M5 pairs on the staging files' M4 supply
bars. The bars in the kit's abstract of ``fakeregfile_64x64`` are 96 nm tall,
and the grid generator sized the via's M4 landing to the bar::

    VIA45_1_5_58_58 + RECT M4 ( -156 -48 ) ( 156 48 ) + RECT M5 ( -156 -23 ) ( 156 23 ) ...

The register files are black boxes without drawn metal, so each of the
1,306 landings stands alone in the GDS as a 312 by 96 nm M4 shape. The block's
grid has no such via: its VIA45 landings are 24 nm tall.

Fix
---

The shared finish stage now draws every supply via whose M4 landing is an
even multiple of the wire width with a landing 24 nm shorter at its top edge:
72 nm, inside the bar, with its edges on the 24 nm grid and every cut kept
(the cuts' M4 enclosure is 12 nm above and 36 nm below, against the deck's
11 nm). The via keeps its cuts, so the grid's resistance and the IR check are
unchanged. The stage reports the count::

    supply vias with a shorter M4 landing: 1306, of 1 kinds

Figures
-------

The kit's deck was run on three 10 um clips of the ingress's GDS at the
top's marker clusters (ingress coordinates 27/44, 16/6 and 46/16 um), before
and after the fix. The clips cut shapes at their edges, so other rules fire
there alike in both; only M4.W.3 changed:

==========  ================  ===============
Clip        ingress_21        ingress_22
==========  ================  ===============
27/44 um    90 M4.W.3         0
16/6 um     104 M4.W.3        0
46/16 um    78 M4.W.3         0
==========  ================  ===============

The rebuilt ingress equals ingress_21 in its netlist and abstract; its
extracted parasitics differ in the sixth digit of 25 coupling values, and
its fast and typical timing views by up to 0.01 ps. The block's finish stage
trims nothing, and its rebuilt views equal block_41's byte for byte (its GDS
differs only in the cells' time stamps).

Sign-off's whole run on ingress_22 passes (SIGNOFF PASS, record Whole
sign-off runs). Its DRC draws the same 36 windows as before, so the top's
whole run is the check that covers the staging files.
