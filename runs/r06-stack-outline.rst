==========================================================
r06: a die height on the M4 and M6 tracks, for the stack
==========================================================

A stack of four copies of the r05 abstract, each at the pitch of the die
height, was routed at its side pins (``scripts/stack_access.tcl``: the 113
west and east pins of each copy to pins of a top level, on the kit's tracks
with the lowest copy on the grid). The detailed router stopped:

.. code-block:: text

   [ERROR DRT-0073] No access point for u2/apb_paddr[0] (ddnp).
   [ERROR DRT-0073] No access point for u0/apb_paddr[0] (ddnp).
   [ERROR DRT-0073] No access point for u1/apb_paddr[11] (ddnp).

The die of 122.04 um is 452 rows, but 2,542.5 M4 tracks of 0.048 um and
1,906.875 M6 tracks of 0.064 um. Every copy has its side pins on its own
tracks, so in a stack with one track grid the M4 pins of alternate copies lie
half a track off, and the M6 pins of three copies 8 to 24 nm off. The bus and
supply pins run north to south on M5 and M7 and keep their x in every copy.

.. image:: r06-routed.png

The fix trims the north and east margins by 0.12 um each. The die is now
243.84 x 121.92 um: 2,540 M4 tracks and 1,905 M6 tracks high, still exactly
twice as wide as tall, and 29,728.9 um2 against the goal of at most 29,788
um2. Rows, sites and the core's place are those of r05, so utilization is
unchanged in its definition. The flow ran from synthesis to GDS on commit
918452d (``make final gds views`` on 8 threads).

``make check-stack`` now routes all 452 side pins of the stack at the die
height with no violation, and ``make check-stack-fault`` shows the same check
stopping with DRT-0073 at a pitch of 121.944 um, half an M4 track longer.

The new floorplan moved placement, and the floorplan check failed once on it:

.. code-block:: text

   FAIL scan chains: chain 7 does not reach scan_out[7]

Shift hold at FF had put more than eight hold buffers between the last flop
of chain 7 (``pclk`` domain) and ``scan_out[7]``, and the check followed a
chain through eight repeaters at most. It now follows up to 64, and ``make
scan-sim`` shifts through every chain as before.

=================================  ===============  ===============
Figure                             r05              r06
=================================  ===============  ===============
die, um                            244.08 x 122.04  243.84 x 121.92
cells, routed                      51,803           51,707
utilization                        55.74%           55.83%
SLVT share                         8.6%             7.8%
func setup WNS at SS, flow         +40.4 ps         +40.5 ps
hold WNS at FF, flow               +10.1 ps         +10.1 ps
clk insertion and skew at SS       267.2, 37.2 ps   282.7, 44.4 ps
pclk insertion and skew at SS      191.5, 16.5 ps   160.6, 5.7 ps
scan_en latest SE arrival at SS    353.1 ps         668.8 ps
scan_en worst setup, hold at SS    +7,501, +72.7    +7,181, +69.7
hold buffers                       5,898            6,091
router violations                  0                0
=================================  ===============  ===============

The ECO stage raised FF hold from +9.3 to +10.1 ps with 8 buffers and 1
resized cell, and routed 18 nets again.

Hold buffers by path (``scripts/hold_buffers.tcl``):

==================  =======  =======
Path                r05      r06
==================  =======  =======
scan shift          4,605    4,100
functional          1,084    1,637
port                204      348
mixed               5        6
==================  =======  =======

The functional and port counts grew because the ``pclk`` tree came out 122 ps
shorter than the ``clk`` tree at SS (160.6 against 282.7 ps), against 76 ps in
r05, and shift mode times the two domains together against one clock.
