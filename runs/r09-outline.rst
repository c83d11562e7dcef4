=================================================
r09: the 2.0 outline
=================================================

r08 left the 1.1 outline at 54.26%. The specification (Floorplan) sizes the
2.0 outline from r08's routed cell area, 8,016.3 um2, for 56%: a core of 4,304
sites by 430 rows (232.416 x 116.10 um) in a die of 240.768 x 120.384 um,
whose height is 627 times 0.192 um, a whole number of M4 and M6 tracks. The
floorplan, pin and grid scripts find their objects by query, so only the
outline settings in ``flow/settings.tcl`` changed. The SRAM columns keep their
order and widths, and the front end and the ACS column between PA and ST0 take
the 3 um less of width.

r09 is ``make final gds THREADS=8`` on the working tree of d96ad44, whose
layout inputs are those of 8976dec, and the build that sign-off ran on (so12).

.. image:: r09-placement.png

At placement and global route the outline was judged before routing:

===============================  ==================  ==================
Stage                            Figure              r09
===============================  ==================  ==================
detailed placement, before tree  utilization         55.02% (45,223 cells)
after the tree and repairs       utilization         55.66% (46,762 cells)
after the tree and repairs       func setup at SS    +26.0 ps, estimated wires
global route                     overflow            0 (3,146 tracks on the
                                                     first routes, mended)
===============================  ==================  ==================

.. image:: r09-routed.png

Routed figures against 1.1. The flow's own figures are marked; the rest come
from sign-off (so12) and the own checks on this build.

=============================  =====================  =====================
Figure                         1.1 (e01, so09)        r09 (so12)
=============================  =====================  =====================
die                            243.84 x 121.92 um     240.768 x 120.384 um
die area                       29,729.0 um2           28,984.6 um2
cells, routed                  51,785                 47,114
utilization                    55.86%                 55.81%
SLVT share                     7.8%                   8.6%
hold buffers                   6,091                  1,232
lock-up latches                0                      5
func setup WNS, SS / TT / FF   +48.9 / +276.5 /       +57.5 / +277.2 /
                               +311.8 ps              +310.5 ps
func hold WNS, SS / TT / FF    +27.3 / +16.6 /        +28.6 / +17.2 /
                               +9.1 ps                +9.5 ps
shift setup WNS, SS / TT / FF  +7,183.1 ps at SS      +4,864.7 / +4,903.1 /
                                                      +4,919.4 ps
shift hold WNS, SS / TT / FF   +27.3 / +16.6 /        +29.4 / +17.2 /
                               +9.1 ps                +9.5 ps
TNS                            0                      0
clk insertion, skew at SS      282.7, 44.4 ps         266.4, 33.9 ps
pclk insertion, skew at SS     160.6, 5.7 ps          258.8, 9.0 ps
power at TT, workload          51.42 mW               51.33 mW
of which SRAMs                 30.9 mW                30.94 mW
IR drop VDD / VSS              0.45% / 0.40%          0.77% / 0.66%
DRC                            0 (31,010 stock        0 (29,661 stock
                               markers)               markers)
LVS                            passes                 passes
router violations              0                      0
=============================  =====================  =====================

Hold buffers by class (``scripts/hold_buffers.tcl``), and in r09 by the clock
trees at the ends of the shortest path through each buffer at FF
(``scripts/hold_buffer_paths.tcl``):

=========================  ===========  ===========
Class                      e01 (1.1)    r09
=========================  ===========  ===========
scan shift (SI pins)       4,100        4
functional                 1,637        1,029
port                       348          199
mixed                      6            0
total                      6,091        1,232
=========================  ===========  ===========

================================  ============  ============
Ends of the path, r09             ``shift``     ``func``
================================  ============  ============
clk to clk                        949           1,020
pclk to pclk                      1             1
clk to pclk, pclk to clk          5, 78         not timed
from a port                       199           186
not timed in the mode             0             25
================================  ============  ============

In ``func`` the shortest path through 1,020 of the buffers runs between two
``clk`` registers, so they pad ordinary hold at FF, which the 10 ps margin of
the repair asks for and neither change of 2.0 touches. 83 buffers sit on paths
between the domains in ``shift``, where the balanced trees still differ by the
derate of their unshared paths. The 199 port buffers follow from the zero
minimum input delay at the ports counted from the mean clock arrival.

The hold buffers and lock-up latches changed power little: the total fell by
0.09 mW, from 51.42 to 51.33 mW, of which the SRAMs draw 30.94 mW. The 4,859
buffers fewer sit mostly on QN-to-SI nets, which toggle in ``func`` but drive
only the SI pins, and the clock power of the three delay buffers at the
``pclk`` root and the five latches is small against the 4.28 mW of the trees.

IR drop on VDD rose from 0.45% to 0.77% (5.36 mV at x 190.4 um, y 69.9 um,
beside ST0), within the 3% shared with the chip. The cause was not analysed
further.

What was not run on r09 alone: the own checks and views ran on the same build
in ``make own-checks``; their figures are in the integration notes.
