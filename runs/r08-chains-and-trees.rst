=======================================================
r08: chains in the trees' order, trees met in shift mode
=======================================================

r07 showed that the scan shift buffers come from hops between clock-tree
leaves, and that shift mode times the two trees with the difference of their
lengths. r08 changes the flow in two places and keeps the 1.1 outline, so that
the area it leaves can size the 2.0 outline:

* ``flow/cts.tcl`` adds ``BUFx4_ASAP7_75t_L`` buffers at the ``pclk`` root, one
  at a time, until the mean arrival of ``pclk`` at its registers is within half
  a buffer's delay of that of ``clk`` at SS. Three buffers brought it from 84 ps
  short to 12 ps short (260.0 against 272.2 ps).
* ``flow/scan_order.tcl``, a new stage after the trees, stitches the chains
  again. It takes the leaves of each tree depth first, so that neighbouring
  leaves share the longest common path, orders the flops of a leaf nearest
  first, and cuts the ``clk`` order into seven chains. Each chain keeps its
  ports and the buffers that serve them alone. A hop between leaves that still
  misses the 10 ps hold margin at SS or FF in ``shift`` gets a lock-up latch on
  the launching leaf. The repairs of the old clock-tree stage move to
  ``flow/repair.tcl``.

It ran on the working tree of f5c90e9 with the 1.1 outline in
``flow/settings.tcl`` (``make final THREADS=4``).

Of 10,998 hops, 364 now run between leaves, against 6,735 before, and 8 of
them needed a latch. The 10,765 ``clk`` flops give chains 0 to 5 of 1,538
flops and chain 6 of 1,537, and chain 7 holds the 215 ``pclk`` flops.

=========================  ===========  ===========  ===========
Hold buffers by class      e01 (1.1)    r07          r08
=========================  ===========  ===========  ===========
scan shift (SI pins)       4,100        4,644        10
functional                 1,637        1,117        738
port                       348          287          198
mixed                      6            2            0
total                      6,091        6,050        946
lock-up latches            0            0            8
=========================  ===========  ===========  ===========

The functional class fell far less than the scan class. It holds mostly the
padding of ``func`` at FF within ``clk``, which the trees' balance does not
touch; r09 counts it by the clocks of each path.

=============================  =====================  =====================  =====================
Figure                         e01 (1.1)              r07                    r08
=============================  =====================  =====================  =====================
cells, routed                  51,785                 52,011                 46,753
standard cell area             not recorded           8,432.8 um2            8,016.3 um2
utilization                    55.86%                 55.76%                 54.26%
die                            243.84 x 121.92 um     243.84 x 121.92 um     243.84 x 121.92 um
func setup WNS at SS           +40.5 ps (flow)        +48.6 ps (flow)        +34.8 ps (flow)
func hold WNS at FF            +10.1 ps (flow)        +10.1 ps (flow)        +10.2 ps (flow)
shift setup WNS at SS          +7,183 ps (so09)       +7,375.5 ps (flow)     +4,859.7 ps (flow)
shift hold WNS at FF           +10.1 ps (flow)        +10.1 ps (flow)        +10.2 ps (flow)
clk insertion, skew at SS      282.7, 44.4 ps         262.3, 37.3 ps         261.1, 37.6 ps
pclk insertion, skew at SS     160.6, 5.7 ps          178.6, 8.3 ps          251.8, 7.9 ps
=============================  =====================  =====================  =====================

Shift setup falls by about 2.5 ns because a latched hop has half the shift
period. r08 ran no sign-off, so it has no power, DRC, LVS or TT figure.

What failed on the way
----------------------

The first run of the new stage walked back from each ``scan_out`` port through
any buffer to find the chain's tail. At ``scan_out[3]`` the last flop of the old
chain drove the port through a buffer of the core reset tree, so the stage
moved that buffer, and with it the reset of most of the core, onto the new
chain's last flop. The flow's own checks passed. Sign-off's ``crossings``
check found it on the first 2.0 build, as an unlisted path from
``u_fold.u_word0.delay[0][0][27]`` into the core-reset status synchronizer.
The stage now follows only repeaters whose net has no other load, and stops
with an error if the repeaters before a scan output drive other logic; that
error fired on the old walk. The equivalence proof of the routed netlist
(``make equivalence-final``) would also have refused it, but it is not part of
the flow's stages.
