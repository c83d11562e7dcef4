=================================================
r07: where the hold buffers of 1.1 come from
=================================================

Release 2.0 lays out the 1.1 function again. r07 is the starting point: the
1.1 RTL of the mainline (commit bfe087c) through the unchanged flow and the
1.1 outline, ``make final gds THREADS=8``. Its figures are close to those of
the 1.1 release (e01), which was an ECO on the 1.0 database. About an eighth
of its cells are hold buffers, counted by ``scripts/hold_buffers.tcl`` on the
routed DEF.

=========================  ===========  ===========
Hold buffers by class      e01 (1.1)    r07
=========================  ===========  ===========
scan shift (SI pins)       4,100        4,644
functional                 1,637        1,117
port                       348          287
mixed                      6            2
total                      6,091        6,050
=========================  ===========  ===========

Scan shift
----------

The cause was read at the clock-tree stage, before any hold repair. A scratch
copy of ``flow/cts.tcl`` without its repairs (not committed) timed every
SI pin in ``shift`` at FF on estimated wires and noted the clock leaf of each
scan flop and of the flop before it in its chain:

============================  =======  ==================  =================
Hop                           Count    Below 10 ps margin  Slack (ps)
============================  =======  ==================  =================
within one leaf               4,103    0                   13.6 least, 19.6 median
between two leaves            6,735    3,648               -8.1 least
from the scan_in port         142      6
============================  =======  ==================  =================

A hop on one leaf carries about 30 ps of clock to QN against 7 ps of SI hold
time and 8 ps of hold uncertainty, so it always meets the 10 ps margin. The
chains were stitched by placement bands before the tree, so 62% of the hops
ran between leaves. There the common clock path ends above the leaves, and
the 5% derate on each side of the unshared part costs 5 to 10 ps even where
the capturing leaf is the earlier one: half of the hops whose capturing leaf
was up to 5 ps early still missed the margin. The 3,648 hops were 23,490 ps
short in all, which repair met with about 4,600 buffers.

Functional and port
-------------------

In 1.1 the ``pclk`` tree came out 122 ps shorter than ``clk`` (e01, 160.6
against 282.7 ps at SS), and in r07 84 ps (178.6 against 262.3 ps). Shift mode
clocks both trees from one clock, so every path between the domains is timed
for hold there with the full difference. The functional class, however, also
holds the hold buffers of ``func`` at FF within ``clk``, where the repair pads
every end to its 10 ps margin, and the SRAM inputs, which carry twice the
derate. r08 shows how the class splits.

The port class holds the buffers behind ``bus_in_*``, the APB inputs and
``scan_in``, whose minimum input delay of 0 counts from the mean clock
arrival, so the flops on late leaves need delay behind the port.

Figures
-------

=============================  =====================  =====================
Figure                         e01 (1.1)              r07
=============================  =====================  =====================
cells, routed                  51,785                 52,011
utilization                    55.86%                 55.76%
die                            243.84 x 121.92 um     243.84 x 121.92 um
func setup WNS at SS           +40.5 ps (flow)        +48.6 ps (flow)
hold WNS at FF, func and shift +10.1 ps (flow)        +10.1 ps (flow)
shift setup WNS at SS          +7,183 ps (so09)       +7,375.5 ps (flow)
clk insertion, skew at SS      282.7, 44.4 ps         262.3, 37.3 ps
pclk insertion, skew at SS     160.6, 5.7 ps          178.6, 8.3 ps
=============================  =====================  =====================

r07 ran no sign-off, so it has no power, DRC, LVS or TT figure.
