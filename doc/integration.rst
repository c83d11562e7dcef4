=====================================
Marshfield-DDNP integration
=====================================

The block ``ddnp`` is a hard ASAP7 macro of 240.768 x 120.384 um that the SoC
places four times in a vertical stack. The sample bus enters the top copy at
its north edge and passes from copy to copy through abutted pins, each copy
sends its detected bits east to the LDPC decoder, and the clocks, resets, APB
and scan ports are on the west edge. The block is closed at a ``clk`` period
of 833 ps at SS, 0.63 V, 100 C with 5% OCV (release 4.1, run so28). A chip
may also clock it at 941 ps, the period of releases 1.0 to 2.0.

The SRAM macros have Liberty views at the typical corner alone. All timing
figures in this document rest on them and are estimates. At SS and FF the
SRAMs are timed with their typical view and 10% derates instead of 5%.

Figures of release 4.1 come from the clean-clone run so28, whose ``make
signoff`` built 4.0 and the ECO, signed both off and ran the own checks of
both. Figures of release 4.0 that name a make target or a script were
measured on the build of run r18 and again in the clean-clone run so25, and
its sign-off figures come from run so25 on that build. Where the text keeps a figure of an earlier release, it
names that release's run. Releases 1.0 to 3.1 were measured in the same way,
and their figures stand in the records of their runs.

The ports, registers and the outcome of requests that meet are defined in the
interface document (``doc/interface.rst``), and the function, resets and
floorplan in the block specification (``doc/spec.rst``).

Release 4.1
===========

Release 4.1 is release 4.0 with one functional fix made in metal alone on the
routed 4.0 database. An access phase that a master which is not reset holds
through an APB reset now ends with ``apb_pslverr`` and no effect, where 4.0
made the transfer again on the reset registers (interface description, the
APB reset and the release 4.0 erratum). The 4.0 rule that an APB reset comes
between transfers or resets the master as well is no longer needed. ``presetn``
must stay low for at least two ``pclk`` periods, as 4.0 already assumed.

Every cell, filler, decap and tap of 4.0 stands where it was, with its size,
and the pins, outline, rows and clock trees are unchanged, as the ECO's
sign-off configuration checks (``[frozen]`` with ``base_layers``). For the
chip, the differences are these:

* the masks V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 change, ten in all;
  every layer of the cells, M1, V0, V6 to V9 and M7 to M9 are those of 4.0
  (``make eco41-masks``), so a chip that has taped out 4.0 reworks only those
  ten metal and via masks;
* the GDS, netlists, SPEF, Liberty models and constraints are written again
  from the ECO's database; the pins, their shapes and the abstract's
  blockages are those of 4.0;
* the spare flip-flops ``spare_apb1_flop_pclk`` and ``spare_apb2_flop_pclk``
  keep their places in scan chain 7, so the chains, their lengths and
  parities are those of 4.0, and ``ddnp_scan.txt`` names the two flip-flops
  in use;
* the release 4.0 erratum on APB resets is removed.

The views of the ECO's database agree with its flat timing within 3.30 ps at
SS, 3.74 ps at TT and 3.51 ps at FF in both modes, two copies abut with zero
opens in the abstract and the GDS, the side pins of four stacked copies route,
and the hop between stacked copies keeps 450.3 ps of setup slack at SS and
67.1 ps of hold slack at FF, as in 4.0, since no bus net changes. The clock
trees keep 284.4 ps of insertion and 47.1 ps of skew on ``clk`` and 275.5 and
7.8 ps on ``pclk`` at SS, the hold buffers are those of 4.0, and the power at
TT and the IR drop are those of 4.0 to the figures given (run so28).

The fix takes 15 of the 465 spare cells: 13 gates and two flip-flops of the
clusters ``spare_apb1``, ``spare_apb2`` and ``spare_frontend4``
(specification, "Release 4.1 on the spares"). The other 19 clusters are whole,
and the three used ones keep every other spare, so a later fix in metal still
finds every kind within its region's reach, except the AO21 and the
inverters of ``spare_apb2`` and the OR2s of ``spare_frontend4``. The one
spare flip-flop on ``pclk`` left is that of ``spare_apb0``. The floorplan
check lists the spares left by kind and cluster: 406 gates and
flip-flops of 421, besides the 44 tie cells.

Release 4.0
===========

Release 4.0 is the tape-out base: the function of release 3.1 laid out
afresh, with spare cells and decap designed in. The pins, their offsets and
layers, the footprint (240.768 x 120.384 um), the macro placement and the grid
are those of 2.0 to 3.1, so the chip's floorplan does not change. For the
chip, the differences are these:

* the base layout and every view are new: GDS, abstract, netlists, SPEF,
  Liberty models and constraints come from the 4.0 database, and the chains
  are new, so test patterns are generated again from ``ddnp_scan.txt``;
* the 3.1 ECO's copied buffers on the bus stage's registers are gone, and the
  bus stage is clocked one tree level before the mean arrival, so the hop
  between stacked copies has 450.3 ps of setup slack at SS and 67.1 ps of hold
  slack at FF (r18, against 401.4 and 85.0 ps in 3.1) (`Bus twins`_);
* a second netlist, ``ddnp_lvs.v``, keeps the decap and tap cells for layout
  versus schematic at the chip, since decaps hold transistors; ``ddnp.v``
  leaves them out as before;
* the rows hold 73.8 pF of decap, about a quarter of what the block needs at
  its workload, so the chip places about 205 pF more for each copy in its own
  rows beside the stack or in the package (specification, "Decoupling
  capacitance").

The spare cells stand in 22 clusters named ``spare_<region><index>``, each
with three XOR2, three AND2, one AND3, two OR2, two NOR2, one NOR3, three
inverters, one AO21, two buffers, a scan flip-flop on ``clk``, a tie-low and a
tie-high cell, all LVT. The three clusters of the APB strip add a flip-flop on
``pclk``. The regions and their reach are:

================  ============================  ========  ========
Region            Where                         Clusters  Reach
================  ============================  ========  ========
APB strip         west of SB0                   3         25 um
capture channel   between SB0 and SB1           3         25 um
front end         between PA and ST0            6         38 um
statistics        between ST0 and ST1           4         25 um
channel
north band        above the macros              6         38 um
================  ============================  ========  ========

Every gate input and flip-flop D is tied low on ``spare_<cluster>_low``, and
gate outputs are open. A fix in metal may change M1 between cells, V1 to V6
and M2 to M7; the cells, their own M1 and everything below, and M8 and M9,
which carry the chip grid, stay. The spare flip-flops are in the scan chains
and on the clock trees, so a fix that takes one keeps its chain position.
Release 4.1 made the first such fix (``make eco41``).

Release 3.1
===========

Release 3.1 is release 3.0 with one functional ECO made on the signed-off 3.0
layout. It changes what a reset of one domain alone does to a memory command
in flight (specification, section "Resets during a crossing"):

* a ``MEM_CMD`` that the core took before an APB reset is still made, and the
  first ``MEM_CMD`` after the reset waits for it and is answered with its own
  data (in 3.0 the earlier command's completion answered it, so a read returned
  the wrong data and a write was lost);
* a core reset no longer changes the response of a ``MEM_CMD`` while the APB
  side takes it;
* the first ``MEM_CMD`` after an APB reset can wait up to 3,500 ``clk`` cycles
  for a write made before the reset, and an APB reset must come between
  transfers or reset the APB master as well (`Resets`_).

Nothing changes at the pins. Ports, pin shapes and order, outline, rows,
placement and clock tree of 3.0 are kept, as the ECO's sign-off configuration
checks (``[frozen]``). The block carries no spare cells, so the ECO placed its
86 new cells in the free sites of the 3.0 rows, and a later fix of any size
needs a new base layout. For the chip, the differences are these:

* scan chain 2 holds one more flop (1,518), and its parity is now 0, so test
  patterns are generated again from ``ddnp_scan.txt``;
* the timing views are written again from the ECO's database; their port
  times differ from those of 3.0 by a few picoseconds, except the clock to
  output of ``bus_out_valid``, ``bus_out_first`` and ``bus_out_slot``, which
  rises by up to 32 ps at SS because the ECO's logic reads those registers,
  so the hop between stacked copies keeps 401.4 ps of setup slack at SS
  instead of 425.5 ps (`Bus twins`_);
* the GDS, netlist and SPEF are those of the ECO's database.

Release 3.0
===========

Release 3.0 is a faster speed grade of release 2.0, with the same function,
pin list, footprint and pins. For the chip, the differences are these:

* ``clk`` runs at 833 ps (1.2 GHz), so four copies carry 4.80 Gb/s; the port
  budgets, the insertion and skew limits and ``pclk`` are unchanged, and the
  hop between stacked copies keeps 425.5 ps of setup and 85.2 ps of hold slack
  (`Bus twins`_);
* in shift mode the tester clock may reach the ``clk`` and ``pclk`` pins of a
  copy up to 100 ps apart, and test patterns capture the two domains in
  separate cycles (`Scan`_);
* the scan chains hold other flops: chains 0 to 5 hold 1,517 flops, chain 6
  1,511 and chain 7 215, with five lock-up latches, and every chain now has
  parity 1, so test patterns are generated again from ``ddnp_scan.txt``
  (`Scan`_);
* the ``shift`` Liberty models relate the arcs of the APB side to the clock
  ``shift_pclk`` on ``pclk``, as the ``shift`` constraints now do (`Views`_);
* the block draws 55.4 mW at TT on the workload, against 51.3 mW at 941 ps
  (`Power`_).

Release 2.0
===========

Release 2.0 has the function and the pin list of release 1.1, laid out again
in a smaller outline. For the chip, the differences are these:

* the die is 240.768 x 120.384 um (28,984.6 um2) instead of 243.84 x 121.92
  um, so the stack's pitch is 120.384 um and the stack of four is 240.768 x
  481.536 um (`Placing four copies`_);
* the west and east pins keep their order and tracks but move with the
  smaller height, and the bus pins keep their x (`Bus twins`_);
* the scan chains are stitched again after the clock trees, so their flops and
  order differ from 1.1; chains 0 to 5 hold 1,538 flops, chain 6 1,537 and
  chain 7 215, five lock-up latches stand in the chains, and the test patterns
  are generated again from ``ddnp_scan.txt`` (`Scan`_);
* the ``pclk`` tree is about 100 ps longer, because buffers at its root make
  it meet the ``clk`` tree in shift mode (`Clocks`_);
* in shift mode the tester clock had to reach the ``clk`` and ``pclk`` pins of
  a copy within 9.5 ps of each other, which release 3.0 relaxes to 100 ps;
* the Liberty models describe shift mode as well (`Views`_).

Release 1.1
===========

Release 1.1 is release 1.0 with one functional ECO made on the signed-off 1.0
layout. A store write to the context of a codeword that lands while that
codeword's fold runs now cancels the refresh from the fold, as a write after
the fold already did (interface document, "Requests that meet"). The software
rule of 1.0, to wait for the fold bit of ``ACTIVITY`` to read 0 before
replacing a held refresh, is no longer needed. Nothing changes at the pins:
ports, pin shapes and order, outline, rows, placement and clock tree of 1.0
are kept, as the ECO's sign-off configuration checks (``[frozen]``). For the
chip, the differences are these:

* scan chain 2 holds one more flop (1,539), and its parity is now 1, so test
  patterns are generated again from ``ddnp_scan.txt``;
* the timing views are written again from the ECO's database, and their port
  times differ from those of 1.0 by a few picoseconds at most (table below);
* the GDS, netlist and SPEF are those of the ECO's database.

Views
=====

``make views`` writes the hand-off views into ``build/ddnp/views/``. All of
them come from the routed database ``final.odb``, which ``flow/final.tcl``
writes after fill from the database of the post-route ECO stage
(``flow/eco.tcl``), which in turn repairs the detailed routing on extracted
wires.

======================  ================  ================================  ================================================
File                    Target            Written by                        Rests on
======================  ================  ================================  ================================================
``ddnp.gds``            ``make gds``,     ``flow/gds.py``                   ``final.def`` and the cell layouts of the kit. The
                        ``make views``                                      SRAMs are empty cells (``fakeram_256x128``,
                                                                            ``fakeram_256x64``), because the kit has no
                                                                            layout for them.
``ddnp.lef``            ``make lef``      ``flow/abstract.tcl``             ``final.odb``. M1 to M7 are closed over the
                                                                            whole die, and only the pins are open.
``ddnp.v``              ``make views``    ``flow/abstract.tcl``             ``final.odb``, with fill, tap and decap cells
                                                                            removed
``ddnp_lvs.v``          ``make views``    ``flow/abstract.tcl``             ``final.odb``, with fill cells removed, for
                                                                            layout versus schematic
``ddnp.spef``           ``make views``    ``flow/abstract.tcl``             extraction of ``final.odb`` with the rules of
                                                                            the platform, one set for all corners
``ddnp_SS.lib``,        ``make liberty``  ``flow/timing_model.tcl``         ``final.odb``, ``ddnp.spef`` and the ``func``
``ddnp_TT.lib``,                                                            constraints without their driving cell, with
``ddnp_FF.lib``                                                             the Liberty of the kit at that corner, one
                                                                            corner a session
``ddnp_shift_SS.lib``,  ``make liberty``  ``flow/timing_model.tcl``         the same with the ``shift`` constraints, in
``ddnp_shift_TT.lib``,                                                      which each clock pin has a clock of its own
``ddnp_shift_FF.lib``                                                       (see below)
``ddnp_func.sdc``,      ``make views``    ``flow/mode_sdc.tcl``             ``constraints/ddnp_func.sdc`` or
``ddnp_shift.sdc``                                                          ``ddnp_shift.sdc`` with ``ddnp_shared.sdc``,
                                                                            the port budgets resolved on the routed tree
                                                                            at SS
``ddnp_scan.txt``       ``make views``    ``scripts/scan_description.tcl``  ``final.def``, which ``flow/final.tcl`` writes
                                                                            with ``final.odb``, and the ``shift``
                                                                            constraints (see `Scan description`_)
======================  ================  ================================  ================================================

In the ``func`` models ``scan_en`` and ``test_mode`` have no arcs, and
``scan_in`` has hold arcs alone. The ``shift`` models time every port but
``test_mode`` against the tester clock, at the pin that clocks its registers.
The ``shift`` constraints give each clock pin a clock of its own, so the arcs
of the ``pclk`` registers stand on ``pclk`` and its tree. All models are written with the inputs of a gate that carry one signal timed one
at a time, as the sign-off timer times them. The written SDC names register
clock pins inside the block (see `Port budgets`_) and serves the flat block,
not a model.

Each model carries the clock trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, and a minimum period of
806.3 ps on ``clk`` and 724.0 ps on ``pclk`` at SS (``make liberty``, r18).
``make check-views`` times all ports of each model against the flat block at
its own corner and in its own mode with the same constraints, and fails on a
difference above 10 ps. Each line of its report names the mode and the corner.
The worst difference is on the setup of ``apb_pwdata[30]``, 3.74 ps at TT in
both modes, well inside that limit. The ``func`` views of 1.1 had 7.31 ps on the setup of
``apb_psel`` at SS (e01), which the simultaneous-switching delay of the model
writer made. ``make check-views-fault`` shows the check failing
on the SS models with one late arc 20 ps slow, ``bus_out_data[5]`` in ``func``
and ``scan_out[3]`` in ``shift``.

=======  ============================  ============================  ===============================
Corner   Worst difference, ``func``    Worst difference, ``shift``   Run
=======  ============================  ============================  ===============================
SS       3.29 ps, ``apb_pwdata[30]``   3.29 ps, ``apb_pwdata[30]``   r18, ``make check-views``
TT       3.74 ps, ``apb_pwdata[30]``   3.74 ps, ``apb_pwdata[30]``   r18, ``make check-views``
FF       3.52 ps, ``apb_pwdata[30]``   3.52 ps, ``apb_pwdata[30]``   r18, ``make check-views``
=======  ============================  ============================  ===============================

Placing four copies
===================

The die is 240.768 x 120.384 um (r09, kept in r18), around a core of 4,304 sites of 0.054
um by 430 rows of 0.27 um. The copies are stacked at a pitch of the die
height, 120.384 um, all at the same x, so that the south edge of each copy
lies on the north edge of the one below. The stack of four is 240.768 x
481.536 um. Releases 1.0 and 1.1 had a die of 243.84 x 121.92 um and a pitch
of 121.92 um.

Every copy is placed in R0. An MX copy would have its ``bus_in_*`` pins on its
south edge, facing the ``bus_in_*`` pins of the copy below, and the same holds
for R180. An MY copy moves the bus column from x = 41.148 .. 57.948 um to x =
182.82 .. 199.62 um and cannot abut an R0 copy. A stack made entirely of MY
copies would keep the twins aligned, but it turns the ``det_*`` pins away from
the decoder and the clock and APB pins to the east edge, and no check has been
run on it (``scripts/check_abutment.tcl`` refuses any orientation but R0). The
abstract states no ``SYMMETRY``.

Bus twins
---------

Each ``bus_out_*`` pin lies exactly under its ``bus_in_*`` twin, on M5, 10 M5
tracks (0.48 um) from its neighbour. Every pin is 0.024 um wide and 0.084 um
deep, at y = 120.3 .. 120.384 um for ``bus_in_*`` and y = 0 .. 0.084 um for
``bus_out_*`` (``ddnp.lef``). Two abutted copies join every pair with no wire.

=======================================  ===========================
Pins                                     Center x (um)
=======================================  ===========================
``bus_in_valid``, ``bus_out_valid``      41.148
``bus_in_first``, ``bus_out_first``      41.628
``bus_in_slot[n]``, ``bus_out_slot[n]``  42.108 + 0.48 n
``bus_in_data[n]``, ``bus_out_data[n]``  43.068 + 0.48 n
=======================================  ===========================

``bus_out_*`` equals ``bus_in_*`` exactly one ``clk`` cycle later, through one
register a bit with no reset, whatever the state of the block (so17, bench
``workload``). Copy ``k`` of the stack, counting from 0 at the top, sees a bus
word ``k`` cycles after the top copy does. The ``bus_out_*`` pins of the
bottom copy can be left unconnected.

``make check-abutment`` stacks two copies from the abstract (in OpenROAD) and
from the layout (in KLayout, with the metal merged across the seam). Both
found 36 pairs joined on M5 and zero opens (r18). ``make check-abutment-fault`` shows both checks failing on a
``bus_out`` pin moved one M5 track east.

The hop from one copy to the next is timed in neither copy alone.
``scripts/bus_hop.py`` takes the port times that ``make check-views`` writes,
pairs each ``bus_out_*`` pin of the upper copy with the ``bus_in_*`` twin of
the lower one, and gives the slack of the worst pair with the edge at both
``clk`` pins at the same time. The times include the block's uncertainty and
derates, a BUFx2 drive at ``bus_in_*`` and 5 fF at ``bus_out_*``.

=======  =================  ================  ========================================
Corner   Setup slack (ps)   Hold slack (ps)   Source
=======  =================  ================  ========================================
SS       450.3              137.4             r18, ``make bus-hop``, 833 ps
TT       557.4              92.3              r18, ``make bus-hop``, 833 ps
FF       614.5              67.1              r18, ``make bus-hop``, 833 ps
=======  =================  ================  ========================================

The ``clk`` edge at the pin of a lower copy may therefore come at most 67.1 ps
later or 450.3 ps earlier than at the pin of the copy above it. In release 3.1
these were 85.0 and 401.4 ps (e02), and in release 3.0 85.2 and 425.5 ps
(r13).

Tracks
------

The pins of one copy are on the track grid of the kit, counted from the origin
of the copy. The die height of 120.384 um is 2,508 M4 tracks of 0.048 um and
1,881 M6 tracks of 0.064 um, so with one track grid over the stack and the
bottom copy on it, the west and east pins of every copy lie on the grid. The
bus pins on M5 and the supply pins on M7 have the same x in all copies.

``make check-stack`` stacks four copies of the abstract in this way and routes
the 113 side pins of each copy to pins of a top level with the detailed router
of OpenROAD: all 452 pins route with no violation (r18). ``make
check-stack-fault`` shows the check failing at a pitch half an M4 track longer,
where the router finds no access point for the off-track pins (DRT-0073). That
was the case of the first frozen die, 122.04 um high (r06).

Port budgets
============

All inputs are driven by ``BUFx2_ASAP7_75t_L`` (pin Y), the clock pins
included. The outputs drive 5 fF, and ``det_*`` 10 fF toward the decoder
across the die. Clock uncertainty is 28 ps for setup and 8 ps for hold, and
the derates are 5% early and late on cells and nets. The modes are ``func``,
with ``clk`` at 833 ps and ``pclk`` at 5.0 ns, and ``shift``, in which one
tester clock of 10.0 ns drives both clock pins in phase, as the clock ``shift``
on ``clk`` and ``shift_pclk`` on ``pclk``.

===============================  =====  ============  ==============  ==============
Ports                            Dir    ``func``      ``func``        ``shift``
                                        clock         min / max (ps)  min / max (ps)
===============================  =====  ============  ==============  ==============
``bus_in_*``                     in     ``clk``       0 / 470         0 / 2,000
``bus_out_*``                    out    ``clk``       0 / 470         0 / 2,000
``det_*``                        out    ``clk``       0 / 515         0 / 2,000
``apb_psel``, ``apb_penable``,   in     ``pclk``      0 / 2,000       0 / 2,000
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,  out    ``pclk``      0 / 2,000       0 / 2,000
``apb_pslverr``
``scan_in[6:0]``                 in     ``clk``       0, hold only    0 / 2,000
``scan_out[6:0]``                out    ``clk``       0, hold only    0 / 2,000
``scan_in[7]``                   in     ``pclk``      0, hold only    0 / 2,000
``scan_out[7]``                  out    ``pclk``      0, hold only    0 / 2,000
``scan_en``                      in     held at 0     none            0 / 2,000
``test_mode``                    in     held at 0     none            held at 1
``rst_n``, ``presetn``           in     none          bound 833       0 / 2,000
===============================  =====  ============  ==============  ==============

In ``func`` the scan ports carry no data. Their setup is not timed, and their
budget of 0 ps serves the hold check alone. The resets have no input delay in
``func``. Each is bounded by ``set_max_delay`` of 833 ps from its pin to the
synchronizers that release it, without clock latency, and its hold is cut. The
chip needs no timing relation between a reset pin and the clocks. The
crossings between ``clk`` and ``pclk`` inside the block are bounded in the
same way, in ``func`` alone.

In ``shift`` every port is timed against the clock of the pin that clocks its
registers: the APB ports, ``presetn`` and chain 7's ports against
``shift_pclk``, the others against ``shift``. ``scan_en`` is timed against
``shift``, so its buffer tree to the SE pins and clock gates is timed at the
shift rate, into the ``pclk`` registers too. The two clocks are timed together
with 100 ps of tester clock skew between them (`Scan`_).

Mean clock arrival
------------------

The budgets count from the mean arrival of the clock at the block's registers,
not from the clock pin (``at_mean_arrival`` in the constraints). In the
written SDC this is a ``-reference_pin`` on the register clock pin nearest the
mean. At SS the mean arrival of ``clk`` is 248.8 ps after the edge at the pin
(r18, ``make clock-latency``), so a ``bus_in_*`` word with the full 470 ps of
input delay reaches the pin 718.8 ps after the edge there.

The budgets hold when the registers of the chip that talk to the block get the
edge at the same time as the registers of the block. The clock tree of the
chip must therefore reach the ``clk`` and ``pclk`` pins of each copy early by
the latency of the block. The models carry that latency as their clock-tree
arcs, and section `Clocks`_ gives its mean for each corner. A chip run that
times the block through its models sees the latency in each arc and needs no
other setting.

Clocks
======

``clk`` and ``pclk`` enter on M4 at the west edge (x = 0), near its middle,
between the two reset pins (``ddnp.lef``). Inside, each has a tree of LVT
buffers with wire on M5 and M6, and the SRAM clock pins are balanced with the
registers of ``clk``. Buffers (``BUFx4_ASAP7_75t_L``) at the root of
``pclk`` bring its mean arrival to that of ``clk``, so that a tester clock
balanced at the two pins meets two equal trees.

=============  =====  ==============  ==============
Pin            Layer  Center y (um)   Size (um)
=============  =====  ==============  ==============
``rst_n``      M4     59.052          0.084 x 0.024
``clk``        M4     60.204          0.084 x 0.024
``pclk``       M4     61.356          0.084 x 0.024
``presetn``    M4     62.460          0.084 x 0.024
=============  =====  ==============  ==============

The insertion delay is the latest arrival at a register or SRAM clock pin and
the skew is the spread of the latest arrivals, both with the late derate. The
earliest arrival is taken with the early derate. The mean arrival is the one
that the port budgets count from. ``scripts/clock_latency.tcl`` measures all
four on the views at one corner (``make clock-latency``, r18 in the table
below). At SS it gives the same insertion and skew as ``make check-clock`` on
the routed block.

=======  ======  ===============  ==========  ================  ==============
Clock    Corner  Insertion (ps)   Skew (ps)   Earliest (ps)     Mean (ps)
=======  ======  ===============  ==========  ================  ==============
clk      SS      284.3            47.1        203.8             248.8
clk      TT      214.7            33.7        156.8             188.8
clk      FF      175.1            27.0        129.0             154.5
pclk     SS      275.5            7.8         235.4             255.7
pclk     TT      206.4            4.1         176.5             191.8
pclk     FF      168.4            6.2         141.9             155.1
=======  ======  ===============  ==========  ================  ==============

The ``clk`` tree reaches 10,655 pins, six of them SRAM clock pins, and the
``pclk`` tree 225 (r18). In 1.1 the ``pclk`` tree had an insertion of 160.6 ps
and a mean arrival of 146.6 ps at SS (e01). The specification's limits are 350
ps of insertion and 80 ps of skew at SS.

Because the four copies are the same layout, their pins need the same arrival,
within the hop window of `Bus twins`_.

Power
=====

The supply pins are M7 straps, 22 for each net, which run north to south over
the core. M8 and M9 are left to the chip grid, which drops onto the straps.
The block routes on M7 and below, and its abstract closes M1 to M7 over the
whole die.

=====  ==================  ==========  ==========  =====  ======================
Net    Center x (um)       Width (um)  Pitch (um)  Count  y (um)
=====  ==================  ==========  ==========  =====  ======================
VSS    6.320 + 10.8 n      0.544       10.8        22     2.151 .. 118.269
VDD    7.408 + 10.8 n      0.544       10.8        22     2.151 .. 118.269
=====  ==================  ==========  ==========  =====  ======================

The first VSS strap is centered 2.0 um east of the west core edge at x =
4.32 um (``flow/settings.tcl``), and each VDD strap lies 0.544 um east of a
VSS strap (``ddnp.lef``). The straps of stacked copies have the same x but stop
2.151 um short of the north and south edges. They do not meet across the seam, and the chip grid must reach each
copy separately.

Sign-off feeds each net at the M7 pins and takes the static drop at the power
of the ``workload`` bench at TT, with 2.5 mW added for each 256x128 SRAM (SB0,
SB1, ST0, ST1) and 1.5 mW for each 256x64 SRAM (PA0, PA1). The limit of 3% a
rail covers the block and the chip grid together.

=====  ==============  =============  =========================================
Net    Drop in block   Left to chip   Run
=====  ==============  =============  =========================================
VDD    0.71%, 4.97 mV  2.29%          so25, at ``clkbuf_leaf_8_clk`` (190.62, 86.13)
VSS    0.54%, 3.78 mV  2.46%          so25, at ``clkbuf_leaf_8_clk`` (190.62, 86.40)
=====  ==============  =============  =========================================

The ``workload`` bench draws 55.8 mW at TT with ``clk`` at 833 ps, of which
33.2 mW are the SRAM macros' figures (so25), and four copies draw about 223 mW.
The kit's Liberty has no decap cells, so their leakage is not in that figure.
In releases 3.0 and 3.1 the drop was 0.56% on VDD and 0.54% on VSS (so17,
so20). In 3.0 the VDD drop peaked at the west ends of the rows east of ST0,
whose rails are fed from one side only, under the M7 strap that also feeds ST0
(``runs/r12-speed-grade.rst``). In 2.0 the drop was 0.77% on VDD and 0.66% on
VSS (so12) at the same row ends. The drop is an estimate, because the SRAM
power figures are.

Resets
======

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the APB side
(``pclk`` domain). Both are asynchronous and active low. Each sets a two-stage
synchronizer in its domain, and two plain flip-flops follow. The reset of the
domain is asserted at the second rising edge of its clock after the pin falls
and released at the fourth after it rises, and the clock must run while the
pin is low. ``test_mode`` must be 0 in operation, because it takes the pins
past the synchronizers.

At power-up both resets are applied, and once both are released software
follows the sequence in the interface document (section "Software sequence").
The block does not initialize its SRAMs. The two pins need no order between
them, because the configuration crossing returns to idle on either reset and
the configuration is sent again after each. Either reset can also be asserted
alone:

=====================  ===============================================================
Reset                  Effect
=====================  ===============================================================
``rst_n`` alone        Capture and detection stop, ``det_valid`` is low, and a fold or
                       refresh in progress is abandoned, leaving that context's ST and
                       PA words undefined. A refresh still waiting to start is dropped
                       and changes no word. SRAM contents are kept. ``MEM_CMD`` ends
                       with ``apb_pslverr``. On release the APB side sends the
                       configuration again.
``presetn`` alone      The APB registers return to their reset values and
                       ``apb_pready`` is low until release. The core then takes the
                       reset configuration at the next codeword boundary, so detection
                       stops after the current codewords. A ``MEM_CMD`` that the core
                       took is still made, and the next one waits for it. The APB
                       reset must come between transfers, or reset the APB master as
                       well.
=====================  ===============================================================

The full rules are in the specification (section "Clocks, resets and modes").

APB
===

The APB slave follows the APB3 protocol with ``PREADY`` and ``PSLVERR``, on
``pclk``. A register access takes one wait state. A write to ``MEM_CMD`` holds
``apb_pready`` low until the core has done the access, at most 40 ``pclk``
cycles. A write to ST or PA that waits for the end of the refresh of its
context waits at most 3,500 ``clk`` cycles more. ``apb_pslverr`` is returned
with ``apb_pready``, and no access is made, on a ``MEM_CMD`` write while the
core is in reset, with ``TARGET`` 5 to 7, or with ``TARGET`` 4 and ``WRITE``
set. No other transfer ends with an error. While ``presetn`` holds the APB
side in reset, ``apb_pready`` is low. The register map is in the interface
document (section "APB registers").

Scan
====

The block has eight scan chains. They are stitched by placement and again
after the clock trees, leaf by leaf in the trees' order, so their order
changes with the layout. Chains 0 and 4 hold two lock-up latches each and
chain 7 one (r18), and a latch adds no bit. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Each flop drives the scan input of the next from its inverted
output, and the data is inverted at each flop of a chain.

=======  ========  ========================  ===============================
Chain    Clock     Flops                     Run
=======  ========  ========================  ===============================
0 to 5   ``clk``   1,520 each                r18, ``ddnp_scan.txt``
6        ``clk``   1,516                     r18, ``ddnp_scan.txt``
7        ``pclk``  218                       r18, ``ddnp_scan.txt``
=======  ========  ========================  ===============================

In shift mode the tester clock of 10.0 ns drives ``clk`` and ``pclk`` in
phase, and the eight chains shift together. The tester clock must reach the
``clk`` and ``pclk`` pins of a copy within 100 ps of each other, at every
corner. No chain crosses between the domains, and the block meets this with
its paths between the domains bounded and their hold cut (specification,
"Scan shift and the tester clock"). Capture is not timed for hold between the
domains in either mode, so test patterns capture ``clk`` and ``pclk`` in
separate cycles, and a synchronizer's second stage is unknown after a capture
of the other domain. The scan pins are on the west edge,
alternating M4 and M6, with ``scan_out[0]`` to ``scan_out[7]`` at y = 1.980 ..
10.000 um, ``scan_in[0]`` to ``scan_in[7]`` at y = 11.148 .. 19.088 um,
``scan_en`` at 20.268 um (M4) and ``test_mode`` at 21.392 um (M6)
(``ddnp.lef``).

``test_mode`` is set to 1 before the first shift and held there for the whole
test, as shift mode is timed. It takes each reset pin past its synchronizer to
the flops behind it, and scan controls the resets. ``scan_en`` then switches
between shift (1) and capture (0), one domain at a time. Like the other ports
in shift mode, it may change from 0 to 2.0 ns after the edge of the tester
clock at the registers of the block. At the end of the test ``scan_en`` returns to 0 before
``test_mode``, and both resets are asserted before the block is used, because
scan leaves the registers in an arbitrary state.

Scan description
----------------

``ddnp_scan.txt`` describes the chains for the tester. ``make views`` writes
it with the other views, and ``make scan-description`` writes it alone, from
the DEF that goes with ``VIEW_DB``. ``scripts/scan_description.tcl`` traces
each chain in that DEF from ``scan_out[n]`` back to ``scan_in[n]``, through
the QN and SI pins of its scan flops and the buffers, inverters and lock-up
latches between them, so the file follows the database as it stands, with any
change made after stitching. The script writes no file and exits with an error
when a chain does not reach its scan output, a cell other than a scan flop,
buffer, inverter or lock-up latch stands on a chain, a flop is met twice, a
scan flop is in no chain, or a latch breaks the rules below.

A lock-up latch is a ``DLLx1_ASAP7_75t_L`` (transparent while its clock is
low) named ``lockup_*``, placed where a chain crosses between two clock-tree
leaves. Its D pin is on the net of the QN of the flop before it, and its Q
drives the SI of the next flop or the scan output. Its CLK pin must be on the
same clock net as the flop before it. A latch of another kind, such as
``DHLx1``, is refused, because a latch that is open while the clock is high
lets the hop race. A lock-up latch adds no shift clock to the chain and does
not invert.

Three comment lines name the script and its inputs, the shift period and the
meaning of the parity. A header line and one row for each chain follow.

===================  =========================================================
Column               Content
===================  =========================================================
``chain``            chain number n
``scan_in``          input port, ``scan_in[n]``
``scan_out``         output port, ``scan_out[n]``
``length``           scan flops in the chain, which is the number of shift
                     clocks from ``scan_in`` to ``scan_out``
``clock_port``       port that clocks every flop of the chain, ``clk`` or
                     ``pclk``
``sdc_clock``        clock that the ``shift`` constraints define on that port
``parity``           0 when ``scan_out`` shows the bit applied at ``scan_in``
                     ``length`` shift clocks earlier, 1 when it shows its
                     complement
``test_mode``        value during the test, from the case analysis of the
                     ``shift`` constraints
``scan_en_shift``    ``scan_en`` value that selects SI at every scan flop
``scan_en_capture``  ``scan_en`` value for capture
``lockup_latches``   lock-up latches in the chain, which add nothing to
                     ``length``
===================  =========================================================

Every flop inverts, so a chain's parity is that of its length unless an odd
number of inverters stands between its flops. The values of ``scan_en`` follow
from the polarity of its buffer tree to every SE pin.

The flow puts a lock-up latch only between two flops of a chain. A latch
ahead of ``scan_out[n]`` would hold the output through the high phase of the
shift clock, so that output would change after the falling edge and would
have to be strobed while the clock is low. The scan shift simulation reads the
outputs at the falling edge and measures such a chain one shift longer than
its ``length``, so ``make check-scan-description`` fails on it.

``make check-scan-description`` shifts through ``ddnp.v`` with the lengths of
the description and fails unless the length and parity that the shift measures
on each chain equal those of the description. The comparison is
``scripts/compare_scan.py``. ``make check-scan-description-fault`` runs it on
copies of the description with a chain longer, a parity inverted and a chain
missing, and ``make scan-description-fault`` runs the script on copies of the
DEF with a chain cut, a gate in a chain, two chains joined, a scan flop in no
chain, a lock-up latch clocked from another leaf than the flop before it and a
``DHLx1`` latch in a chain. Each must fail.

Not checked
===========

* The SRAMs at SS and FF. Their typical view stands in at every corner, with
  10% derates.
* Crosstalk. Coupling capacitance is extracted but timed as grounded, and no
  noise or crosstalk delay analysis was run.
* Electromigration. Sign-off does not judge current density.
* Corners of the extraction. ASAP7 has one set of rules, and all corners read
  the same SPEF.
* Antennas. ASAP7 has no antenna rules.
* The SRAM layouts, which ``ddnp.gds`` does not contain. In so25 the DRC deck
  ran on 65 windows of the block and found no violation, beside 29,663 markers
  in 14 rules that stock blocks break too.
* Orientations other than R0.
* Capture at the ``clk`` period with ``test_mode`` at 1, which is not a timed
  mode. Shift mode times capture at 10 ns only.
* Static drop of four copies together. Each copy was analyzed alone.
