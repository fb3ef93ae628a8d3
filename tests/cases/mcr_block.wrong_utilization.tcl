source flow/mcr_block.tcl

# the block's core sized at 55% in place of 62%
set utilization 0.55
