=================================================
r14 to r18: the 4.0 base layout, spares and decap
=================================================

Release 4.0 lays the 3.1 function out afresh as the tape-out base, with spare
cells and decap designed in and every target of 3.0 kept at 833 ps. Five runs
decided it, all with ``make gds final`` on the working tree of the commits
named in the run table: r14 in ``build/base40``, r15 in ``build/v40``, r16 and
r17 in ``build/ddnp``, r18 in ``build/r18``. Sign-off ran whole on r16 (so23)
and on r17 (so24, which recorded its figures), and on r18 from a clean clone
of the release (so25).

The room for spares
-------------------

r14 is the 3.1 RTL through the 3.0 flow, with no spare and no decap. Synthesis
of the 3.1 RTL gave 44,344 cells, and the routed block came to 55.74%, 0.19
points over 3.0 (55.55%), so about 70 um2 was left under the 56% limit for the
spares, and for the variation of repair from one layout to the next. The
first spare set, a cluster of the whole larger fix at every 20 to 30 um, would
have taken 63 um2, so the reach was set from the wire cost at SS (25 um in
control and SRAM interface regions, 38 um elsewhere), which needs 22 clusters.
r14 met timing at 833 ps with +25.7 ps at SS on the flow's own extraction.

Spares in the layout
--------------------

r15 placed the 22 clusters before global placement and 30 pF of decap after
global routing, and ran sign-off's logic and layout checks on the routed
build (``--only structure,equiv,rtl,crossings,placement,electrical,routing``).
The first try stopped every netlist check, because the tie cell and its net
had one name, which Verilog does not allow:

::

   ERROR: Cannot add cell `\spare_apb0_tie' because a signal with the same
       name was already created

With the net renamed ``spare_<cluster>_low``, all seven checks passed with no
``[[allow]]`` entry for the spares, since they drive nothing and each tie net
only loads inputs, and the equivalence step of CI proved the stitched netlist
with every spare EQUIVALENT. The floorplan check, seen failing on a copy of
the placed design without ``spare_frontend2`` (21 clusters, and 59 flip-flops
of the front end up to 45 um from a cluster), passed on the full design.

The decap need
--------------

r16 placed 40 pF of decap, the need of a first derivation, and so23 gave
SIGNOFF PASS but for ``record``, which had the 3.1 figures. The review of the
derivation (design review H1 to H3, H7) found the quiet logic counted twice
and the droop allowance too wide. The need came out at 279 pF for a 5% droop,
against 98 pF that the quiet logic holds, more than the rows hold at all, so
r17 places decap in every gap up to the reserve of five sites, the most
powerful tiles first. The review also added a third inverter and a tie-high
cell to every cluster (H10).

::

   decap_cells 22491
   decap_pf 73.7
   decap_target_pf 280.0
   decap_short_pf 206.3
   decap_area_um2 4591.2

The 4,591 um2 of decap did not disturb routing: the global routes had no
overflow, the router left no violation, and the post-route repair added two
hold buffers. A rebuild of r17 in ``build/ddnp`` gave the same final DEF (md5
16133565732a516830bfff7031fccbcf), and so24 signed it off and recorded it.

The bus hop
-----------

so24 and the own checks of r17 passed every check, but the hop of the bus
from one copy to the next had 418.6 ps of setup slack at SS, short of the
425.5 ps of 3.0 that release 4.0 was to regain:

::

   bus_hop SS (model): 36 pairs, setup slack 418.6 ps (bus_out_valid fall),
       hold slack 168.6 ps (bus_out_data[29] fall)

The copied buffers of the 3.1 ECO were gone, and the output path of
``bus_out_valid`` took 188.6 ps after its clock pin, as in 3.0 (189.2 ps).
The loss was on the input. The new tree clocked the bus stage's registers
about 21 ps later than 3.0's did, later than the mean arrival from which the
input's minimum delay of 0 ns counts, so hold repair put 145 ps of buffers on
``bus_in_valid`` against 130 ps in 3.0, and every one of them is setup time
lost on the hop. r18 connects the 36 registers to the net one level above
their leaf buffers (``flow/cts.tcl``), which clocks them about 25 ps before
the mean, within sign-off's port limit of 41.7 ps. Both ends of the hop gain:

::

   bus_hop SS (model): 36 pairs, setup slack 450.3 ps (bus_out_slot[0] fall),
       hold slack 137.4 ps (bus_out_data[17] fall)
   bus_hop FF (model): 36 pairs, setup slack 614.5 ps (bus_out_slot[0] rise),
       hold slack 67.1 ps (bus_out_data[17] fall)

The hop's hold slack at FF fell from 85.0 to 67.1 ps, which the integration
notes give as the allowance between the clock pins of stacked copies. The
flow's own setup slack at SS was +25.9 ps, the tree's insertion 284.3 ps and
its skew 47.1 ps, with a bus stage register now the earliest pin. Sign-off's
limit on the port registers' clock arrival, 5% of the period from the mean,
held with 28.1 ps at SS (a sign-off subset on the r18 build). From a clean
clone of 1034c50 with an empty ``build/``, ``make signoff`` rebuilt r18 byte
for byte (final DEF md5 985a0dbf8dba95d4505ac653581daf77) and signed it off
(so25).

Before and after
----------------

Sign-off figures (so20 for 3.1, so25 for 4.0, the clean-clone run of the
release on the layout of r18) with extracted wires and 5% OCV, and the own
checks of each build. Cells are the placed cells that sign-off counts,
without fill, decap and tap; in 4.0 they include 465 spare cells (22 of them
tie-low and 22 tie-high cells).

=================================  ====================  ====================
Figure                             3.1 (so20, so21)      4.0 (so25)
=================================  ====================  ====================
cells, spares apart                47,595                47,648
spare cells                        none                  465 in 22 clusters
decap                              none                  4,600 um2, 73.8 pF
utilization, decaps apart          55.58%                55.86%
utilization, decaps counted        55.58%                72.91%
die                                240.768 x 120.384 um  the same
func setup SS, TT, FF              +32.2, +174.0,        +31.9, +172.8,
                                   +201.6 ps             +201.5 ps
func hold SS, TT, FF               +31.2, +18.0,         +29.1, +17.8,
                                   +9.9 ps               +9.9 ps
shift setup SS, TT, FF             +552.6, +630.5,       +459.8, +577.6,
                                   +671.5 ps             +643.2 ps
shift hold SS, TT, FF              as func               as func
hold buffers                       701, 5 latches        1,021, 5 latches
clk insertion and skew             267.6, 49.5 ps        284.3, 47.1 ps
pclk insertion and skew            265.4, 11.4 ps        275.5, 7.8 ps
IR drop VDD, VSS                   0.56%, 0.54%          0.71%, 0.54%
power at TT, workload              55.44 mW              55.78 mW
DRC, LVS                           0, passes             0, passes
bus hop setup SS, hold FF          401.4, 85.0 ps        450.3, 67.1 ps
=================================  ====================  ====================

The power at TT holds no decap leakage, since the kit's Liberty has no decap
cells. The spares and the fresh synthesis cost 0.28 points of utilization
and 0.3 ps of setup at SS. The shift setup slack fell from 552.6 to 459.8 ps
on the path from the APB data registers to the core's memory data, which
keeps the crossing bound of 833 ps. VDD's drop rose to 0.71%, at the leaf
buffer ``clkbuf_leaf_8_clk`` beside ST0. Hold repair placed 1,021 buffers
against 701 in 3.1, 846 of them on paths within a clock (498 in 3.1), all but
four in the pre-route repair and within the bound of 1,500. r14, without
spares and decap, needed 876 (671 within a clock), so most of the rise comes
with the fresh synthesis and the rest with the placement around the locked
spares; the paths were not compared one by one.

What was not run
----------------

No dynamic droop analysis was run: the droop figures of the specification are
estimates from the charge per cycle. The spare cells were not exercised by a
fix in metal, which is written when a fix needs it.
