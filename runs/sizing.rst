=====================================
Sizing run: choice of QUEUE_DEPTH
=====================================

The sizing parameter was set after the first synthesis of each partition at
full size, with the functional constraints at SS and the synthesis script in
tools/.

======================  ==================  ==================
Level                   Cells at depth 40   Cells at depth 48
======================  ==================  ==================
mcr_block (one copy)    38,311              41,096
mcr_ingress             10,039              (independent)
======================  ==================  ==================

The first placement of the block at depth 40 (the record of the first
partition placement) held 48,158 cells, 1.26 times its synthesized count,
after scan flops, buffering and repair. With that ratio the unit comes to
about 214,000 cells as placed at depth 40 and about 228,000 at depth 48,
counting four blocks, the ingress and the top's logic.

Both figures fall short of the 325,000 cells of the requirements, whose
estimate of 67,000 cells a block was not reached by the RTL as written. The
depth is set to 48, the top of the accepted range, which brings the unit
nearest 325,000. No logic was added to make up the difference.

The credit limit resets to the queue depth, so it now resets to 48.

Placed at depth 48 (runs block_6, ingress_5 and top_5 of the table), the unit
holds 219,245 cells: four blocks of 50,646, the ingress with 16,310 and the
top's own 10,351.
