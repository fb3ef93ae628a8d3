# Settings of the router's own, sourced by the top's stage scripts once the
# design is read.

# The repair buffers nets into and over the hardened partitions against
# crosstalk, which no limit of this design asks for. At the top it put about
# sixteen small buffers on each bit of the distribution bus, which then missed
# setup into block 3 by 165 ps.
set_signoff_parts -noise_cures 0
