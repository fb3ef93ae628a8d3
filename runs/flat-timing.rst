Flat timing of the unit
=======================

``make flat-timing`` reads the routed netlist and extracted parasitics of the
top and of every partition instance in one session of the router's timer, a
session for each mode and corner. The figures below are from the release
run of ``make signoff`` on a clean checkout of commit fd62b28 (layouts
block_11, ingress_10 and top_45). The same figures were read on top_41.

::

    mode   corner  check  worst ps  total ps  failing  unconstrained  state
    func   SS      setup  -18.8     -55.5     7        0              pending
    func   SS      hold   16.9      0.0       0        0              met
    shift  SS      setup  3722.8    0.0       0        0              met
    shift  SS      hold   16.9      0.0       0        0              met
    func   FF      hold   5.2       0.0       0        0              met
    shift  FF      hold   5.2       0.0       0        0              met

The worst slack inside each partition instance, in ps:

=========  ======  =====  =========  ========  ========  ========  ========
Mode       Corner  Check  u_ingress  u_block0  u_block1  u_block2  u_block3
=========  ======  =====  =========  ========  ========  ========  ========
func       SS      setup  2.4        2.9       12.7      12.7      -11.3
func       SS      hold   34.6       29.5      29.5      29.5      29.5
func       FF      hold   12.1       9.9       9.9       9.9       9.9
shift      FF      hold   12.1       9.9       9.9       9.9       9.9
=========  ======  =====  =========  ========  ========  ========  ========

The seven setup misses at SS in ``func``::

    u_axi_bridge.u_core.answer_rdata[23]$_DFFE_PP_/D    1286.6  1305.4  -18.8
    u_block3/u_write.bus_data[450]$_DFF_P_/D             1296.4  1307.6  -11.3
    u_axi_bridge.u_core.answer_error$_DFFE_PP_/D        1302.2  1311.9   -9.8
    u_axi_bridge.u_core.answer_rdata[21]$_DFFE_PP_/D    1304.9  1311.9   -7.0
    u_pb_stage1.data_out[575]$_DFF_P_/D                 1243.8  1249.4   -5.7
    u_pb_stage1.data_out[568]$_DFF_P_/D                 1259.8  1262.4   -2.7
    u_pb_stage1.data_out[564]$_DFF_P_/D                 1249.2  1249.5   -0.3

The worst hold endpoints at FF are scan inputs of the passing-bus stages and
the bridge at 5.2 ps. Block 3's outputs into the bridge and the distribution
bus into block 3 are the paths that the top's last repair left, and the
first passing-bus segment misses by 5.7 ps flat where the top's own timing,
with the ingress's view, meets it. The segments of both buses at SS and FF
are in the bus plan. These stand in ``signoff/pending`` as
``flat.mcr_top.setup/func/SS``.

On top_53
---------

With the last repair of the run record Top last repair (layouts block_11,
ingress_10 and top_53, ``make flat-timing`` in a working tree of commit
25d0ac2), every check is met::

    mode   corner  check  worst ps  total ps  failing  unconstrained  state
    func   SS      setup  2.0       0.0       0        0              met
    func   SS      hold   16.9      0.0       0        0              met
    shift  SS      setup  3722.9    0.0       0        0              met
    shift  SS      hold   16.9      0.0       0        0              met
    func   FF      hold   5.2       0.0       0        0              met
    shift  FF      hold   5.2       0.0       0        0              met

Inside the partitions the worst setup at SS is 2.2 ps in ``u_ingress`` and
6.7 ps in ``u_block3`` (was -11.3 ps). Flat timing reads the router's
extraction, so it does not show the -7.9 ps of hold on ``axi_rst_n`` that
sign-off's extraction gives at FF.

In run top_55 the last repair times the crossings from axi_clk into clk with
sign-off's later clock, so that hold on ``axi_rst_n`` into the bridge's
``reset_n`` is met in sign-off (+2.0 ps, with +9.7 ps of setup). Flat
timing keeps the full uncertainty on the router's extraction and reads that
path 8.4 ps short at SS in ``func``, its one failing endpoint. Every other
check is as on top_53.
