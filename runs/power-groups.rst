Power by group at each level
============================

This record reads the power of the three whole sign-off runs that are the
final layouts of release 1.1: block_39 (``mcr_block``), ingress_22
(``mcr_ingress``) and top_79 (``mcr_top``). Each run measured its final
netlist with its own extracted parasitics at the typical corner in mode
``func``, on the activity of the testbench's sustained workload
(``test=workload``, seed 1, 837.12 ns, ``clk`` at 640 ps). The figures come
from each run's ``report.json``, ``power/instances.tsv``, the group lists in
``power/clocks.log`` and the activity in ``activity/activity.tcl``. The tables
were printed by::

    python3 scripts/power_groups.py mcr_block=block_39 mcr_ingress=ingress_22 mcr_top=top_79

The script fails on a missing or unparsable input, and where its classes of
instances leave out more than 0.01 mW of a run's groups. No flow or sign-off run was made for this record.

Every figure that includes SRAM power rests on the kit's typical-only SRAM
models and on the specification's estimates, and is an estimate. That covers
the macro rows and every total below.

How sign-off groups power
-------------------------

Sign-off charges each instance with the internal and leakage power of its
Liberty model and with the switching power of the nets that it drives. It then
forms four groups:

================  ===========================================================
Group             Instances
================  ===========================================================
clock network     every cell with an output that carries a clock (tree,
                  balance and leaf buffers, clock gates)
registers         every register of ``all_registers``
macros            every macro: its Liberty power at the workload plus the
                  ``power.macro_mw`` of its type
logic             everything else
================  ===========================================================

A register's clock-pin power is internal power of the register, so it
stands under registers. The clock nets' wire and pin capacitance is switching
power of the buffer or gate that drives them, so it stands under the clock
network. The added macro power is counted on top of the Liberty power and is
not part of the internal, switching and leakage sums. In the top, each
partition instance has a Liberty model without power and counts with the
``power_mw`` of its own whole run (252.57 mW for ``mcr_block``, 136.91 mW for
``mcr_ingress``).

Groups at each level
--------------------

=================  ===========  =====  =============  =====  =========  =====  =========
Group              block_39 mW  share  ingress_22 mW  share  top_79 mW  share  own cells
=================  ===========  =====  =============  =====  =========  =====  =========
clock network      11.84        4.7%   3.15           2.3%   4.20       0.4%   17.1%
registers          13.56        5.4%   6.74           4.9%   6.96       0.6%   28.3%
logic and buffers  9.60         3.8%   5.07           3.7%   13.46      1.1%   54.7%
macros             217.57       86.1%  121.95         89.1%  1147.20    97.9%
total              252.57       100%   136.91         100%   1171.82    100%   24.62 mW
=================  ===========  =====  =============  =====  =========  =====  =========

The macros of top_79 are the five partitions. Internal, switching and leakage
power, without the added macro power, are 175.51, 15.47 and 2.60 mW in
block_39, 92.95, 6.37 and 1.59 mW in ingress_22, and 13.76, 10.57 and
0.29 mW for the top's own cells in top_79.

The unit
--------

The unit's 1171.8 mW (top_79) splits by level and group as follows. The
partitions' columns come from their own runs, and the SRAM power is split
into the Liberty's clock-pin power, the rest of the Liberty power and the
added estimate.

============================  =====  =========  =====  ===============  ==========  ==========  ======
Level                         Clock  Registers  Logic  SRAM clock pins  SRAM other  SRAM added  Total
============================  =====  =========  =====  ===============  ==========  ==========  ======
mcr_block x 4 (block_39)      47.3   54.3       38.4   622.1            12.2        236.0       1010.3
mcr_ingress x 1 (ingress_22)  3.2    6.7        5.1    84.1             1.9         36.0        136.9
top cells (top_79)            4.2    7.0        13.5                                            24.6
unit                          54.7   68.0       56.9   706.1            14.1        272.0       1171.8
share                         4.7%   5.8%       4.9%   60.3%            1.2%        23.2%       100%
============================  =====  =========  =====  ===============  ==========  ==========  ======

Standard cells draw 179.6 mW (15.3%) of the unit, and SRAMs 992.2 mW
(84.7%, estimate).

Inside the groups
-----------------

Instances are classed by cell within sign-off's groups. Registers are split
by whether their clock pin toggles at the full rate of its clock in the
workload. The spine repeaters are the top's ``repeater*`` instances, all
``BUFx12f_ASAP7_75t_SL``. Shares are of the level's own cells. Powers are
in mW.

block_39:

=================================  =====  ========  =========  =======  ======  ========  =====
Class                              Cells  Internal  Switching  Leakage  Added   Total mW  Share
=================================  =====  ========  =========  =======  ======  ========  =====
macro fakeregfile_128x64           18     151.313   0.605      2.320    54.000  208.238   82.4%
registers, clock running           5974   12.508    0.855      0.023            13.386    5.3%
clock tree buffers                 433    3.202     7.346      0.001            10.549    4.2%
macro fakeram_256x64               1      4.206     0.000      0.129    5.000   9.335     3.7%
inverters                          7387   1.177     4.683      0.021            5.880     2.3%
buffers and hold cells             9263   1.218     1.700      0.027            2.944     1.2%
clock gates                        1536   1.267     0.000      0.019            1.286     0.5%
other logic                        19497  0.467     0.278      0.031            0.776     0.3%
registers, clock gated or stopped  9216   0.150     0.000      0.027            0.177     0.1%
=================================  =====  ========  =========  =======  ======  ========  =====

ingress_22:

=================================  =====  ========  =========  =======  ======  ========  =====
Class                              Cells  Internal  Switching  Leakage  Added   Total mW  Share
=================================  =====  ========  =========  =======  ======  ========  =====
macro fakeregfile_64x64            8      67.250    0.337      1.031    16.000  84.619    61.8%
macro fakeram_256x64               4      16.816    0.001      0.516    20.000  37.333    27.3%
registers, clock running           2545   5.345     0.488      0.008            5.841     4.3%
buffers and hold cells             6238   1.530     2.320      0.020            3.870     2.8%
clock tree buffers                 273    1.114     2.014      0.001            3.128     2.3%
registers, clock gated or stopped  1320   0.587     0.302      0.006            0.895     0.7%
inverters                          3138   0.102     0.746      0.003            0.852     0.6%
other logic                        4004   0.181     0.162      0.006            0.350     0.3%
clock gates                        20     0.021     0.001      0.000            0.022     0.0%
=================================  =====  ========  =========  =======  ======  ========  =====

top_79, the top's own cells:

========================  =====  ========  =========  =======  ========  =====
Class                     Cells  Internal  Switching  Leakage  Total mW  Share
========================  =====  ========  =========  =======  ========  =====
spine repeaters           4127   3.407     4.007      0.229    7.643     31.0%
registers, clock running  2278   6.371     0.563      0.030    6.963     28.3%
buffers and hold cells    9728   1.274     2.320      0.021    3.615     14.7%
clock tree buffers        195    1.145     1.490      0.000    2.636     10.7%
inverters                 2639   0.235     1.933      0.011    2.179     8.8%
clock balance buffers     413    1.323     0.242      0.000    1.566     6.4%
other logic               762    0.008     0.012      0.003    0.023     0.1%
========================  =====  ========  =========  =======  ========  =====

In block_39, 9,216 of the 15,209 registers sit behind clock gates that stay
closed for most of the workload, most of them the 10,055 registers of the
descriptor queues (1.83 mW in all), and draw 0.18 mW. The 5,974 registers
with a running clock draw 13.39 mW, the largest parts being the egress
(1,658 registers, 3.93 mW) and the write path (1,181, 2.91 mW). The clock
gates' outputs barely switch, and their 1.29 mW is the internal power of
their clock inputs. The inverters' 5.88 mW lies mostly in 776 ``INVx6`` and
``INVx8`` SLVT cells that the timing repair placed (3.59 mW).

In top_79 the spine repeaters are the largest class of the top's own cells,
and their 0.229 mW of leakage is 78% of the top's. The registers are
dominated by the passing-bus flops (``u_pb_stage1`` 2.07 mW and
``u_pb_stage2`` 2.03 mW, 576 each) and ``u_db_station`` (615, 2.02 mW). The
bridge's 505 registers draw 0.82 mW.

The top's clock network (top_79) has 608 buffers and no clock gate. The 2,098
``clk`` registers and 185 ``axi_clk`` registers are served by:

=====================  ===================  =====  =====
Role                   Cell                 Count  mW
=====================  ===================  =====  =====
clock tree buffers     BUFx8_ASAP7_75t_L    140    1.986
clock balance buffers  BUFx4_ASAP7_75t_L    413    1.566
clock tree buffers     BUFx16f_ASAP7_75t_L  13     0.310
clock tree buffers     BUFx12f_ASAP7_75t_L  15     0.250
clock tree buffers     BUFx4_ASAP7_75t_L    27     0.090
=====================  ===================  =====  =====

The block's tree (block_39) has 218 ``BUFx12`` and 215 ``BUFx8`` (10.55 mW,
7.35 mW of it switching) and 1,536 ICGs (1.29 mW). The ingress's tree
(ingress_22) has 77 ``BUFx12`` and 196 ``BUFx8`` (3.13 mW) and 20 ICGs.

SRAM power
----------

The register files' Liberty models charge 1.345 pJ on each rising and each
falling edge of ``wclk`` and of ``rclk``, flat over input slew, and the
256x64's charges the same on ``clk``. The macros' clocks are not gated, so
every macro sees 3.125 edges a nanosecond on each clock pin in the workload.
That gives 4.203 mW for each clock pin, whether the macro is accessed or not.
The data and enable pins add 0.013 pJ a transition, which is small beside it.

Per instance, in mW (estimates):

==========  ==================  =====  ========  ==========  ==============  =====  ==============  ======
Run         Macro               Count  Accessed  Clock pins  Liberty         Added  Instance        All
==========  ==================  =====  ========  ==========  ==============  =====  ==============  ======
block_39    fakeregfile_128x64  18     9         8.406       8.535 to 8.612  3.00   11.54 to 11.61  208.24
block_39    fakeram_256x64      1      1         4.203       4.335           5.00   9.34            9.34
ingress_22  fakeregfile_64x64   8      8         8.406       8.548 to 8.617  2.00   10.55 to 10.62  84.62
ingress_22  fakeram_256x64      4      1         4.203       4.332 to 4.336  5.00   9.33 to 9.34    37.33
==========  ==================  =====  ========  ==========  ==============  =====  ==============  ======

"Accessed" counts the instances whose write or read enable is asserted at
some time in the workload. In block_39 the nine files of ``u_buffer_bank0``
are written and read in every cycle of the traffic, since every beat of
576 bits goes to all nine files of one bank. In the workload, which keeps
about five cells outstanding, every handle falls in bank 0, and the nine
files of ``u_buffer_bank1`` never see ``wen_in`` or ``ren_in`` and their
``rdata_out`` never switches. Each of them still draws 8.535 mW, 8.406 mW from its clock
pins and 0.129 mW of leakage. In ingress_22 all eight staging files are
accessed, and only group table macro 0 is enabled.

Each power figure of the project takes the SRAMs as follows:

===========================================================  ===============================================
Figure                                                       SRAM power it uses
===========================================================  ===============================================
sign-off ``power_mw`` and ``macro_power_mw`` at every level  Liberty at the workload plus the added estimate
sign-off ``ir`` check at every level                         the same power, instance by instance
top's ``power_mw`` and the top's own IR check                each partition's ``power_mw``, so the same
block IR record's 11.6 mW per ``fakeregfile_128x64``         the same (8.61 mW Liberty plus 3 mW)
specification's IR target and the integration notes'         the estimate alone (5, 3 and 2 mW)
bump derivation (2.9 W/mm2, 0.43 A)
===========================================================  ===============================================

A paragraph for the integration notes:

    The SRAMs' power in the sign-off power and IR figures is the macro's
    typical Liberty power at the workload's activity with 5, 3 or 2 mW an
    instance added, not the specification's estimate alone. The Liberty
    models charge 1.345 pJ on every edge of every macro clock pin, accessed
    or not, which is 4.2 mW for a 256x64 and 8.4 mW for a register file at
    1.5625 GHz, so a ``fakeregfile_128x64`` counts 11.5 to 11.6 mW, a
    ``fakeregfile_64x64`` 10.6 mW and a ``fakeram_256x64`` 9.3 mW (runs
    block_39 and ingress_22). On this basis the SRAMs draw 992 mW of the
    unit's 1171.8 mW (run top_79), against 272 mW from the estimates alone,
    which remain the basis only of the SRAM figure in the bump pitch
    derivation. All of these figures rest on the kit's typical-only SRAM
    models and are estimates.

Where the power is
------------------

Largest first, for the unit on top_79 with its partitions' runs:

1. SRAM clock pins, 706.1 mW (60.3%, estimate). The Liberty's flat clock
   energy is charged in every cycle to all 88 macros. Clock gates on the
   macros' clocks, opened by their enables, would leave it only to accessed
   macros. In this workload that would take away at least the nine idle
   files of each block (302.6 mW over four blocks) and group table macros 1
   to 3 (12.6 mW), as far as the model can be trusted.
2. The added SRAM estimate, 272.0 mW (23.2%, estimate). It is bookkeeping
   and no design change recovers it. If the estimate was meant to stand for
   the whole macro, it is counted twice.
3. Registers, 68.0 mW (5.8%). Almost all is in registers with a running
   clock, since the queues are already gated.
4. Logic and buffers, 56.9 mW (4.9%), of which the top's spine repeaters
   take 7.6 mW and the blocks' repair inverters about 14 mW.
5. The clock network, 54.7 mW (4.7%), mostly the blocks' tree buffers
   (42.2 mW over four blocks).

The standard cells' leakage is 0.94 mW, 0.5% of their power at the typical
corner. Beyond
the SRAM clocks, all standard cells together draw 179.6 mW (15.3%), so
recovery there is small against the unit.

Not read
--------

Only mode ``func`` at the typical corner and the one workload were read. Every
cell goes to all four blocks, so bank 1 of the cell buffers and group table
macros 1 to 3 stay idle, and other traffic would access them. Glitch power is
left out, because the activity comes from a simulation without cell delays.
Each partition counts in the top with its own run's power, which takes its
outputs' load as the 4 fF of its sign-off configuration. The top's wires
that the partitions' outputs drive therefore count in no run. Their extracted
capacitance in top_79 is 13.3 pF, about 1.3 mW at the workload's activity
(an estimate made once from top_79's parasitics and activity, with pin loads
left out, and not repeated by the script). The SRAM models' power was taken
as the Liberty states it and was not checked against any other source.
