=================================================
e01: the functional ECO of release 1.1
=================================================

Release 1.1 changes the refresh engine so that a store write during a fold
cancels that fold's refresh (``eco/rtl.patch``). The RTL of 1.0 is locked, so
the change reaches the layout only as an ECO on the routed 1.0 database.
``make eco1 THREADS=8`` applied the patches to copies of ``rtl/`` and ``tb/``,
synthesized the patched RTL, and ran ``flow/eco1_patch.tcl`` on
``build/ddnp/final.odb``, followed by the post-route repair stage, final and
GDS of the 1.0 flow, all in ``build/eco1``. Sign-off ran on that build with
``signoff/ddnp_eco1.toml`` (so09), and on the 1.0 build of the same revision
with ``signoff/ddnp.toml`` (so08).

The patch
---------

The patch changes the next state of ``u_refresh.queued`` and
``u_refresh.post_pending[1:0]`` and adds the register
``u_refresh.fold_written``. The synthesized netlist of the patched RTL is not a
small edit of the 1.0 netlist. Compared register by register with the 1.0
netlist, 8,121 of 11,000 fan-in cones differ in structure, so the changed
registers come from the patch and not from a netlist difference. The ECO
stage parses the new netlist, copies the fan-in cones of the four registers
back to registers, and connects their leaves to the same registers of the
database, matched by name without the flip-flop type suffix that synthesis
adds. Old gates that then drive nothing are removed back to the registers.

The new register is the scan twin of the synthesized flip-flop. It takes the
clock net, ``scan_en`` net and scan-chain position of ``u_refresh.queued``,
right after it in chain 2, which grows to 1,539 flops and changes parity. New
cells start at the mean position of the cells they connect to, and are
legalized with every start cell locked. Only the nets of touched cells are
routed again, incrementally.

=============================  ======================================================
Change                         e01, ``reports/eco1_patch.cells``
=============================  ======================================================
registers rewired              4 (3 changed, 1 new)
cells added                    106: 105 gates of the cones (35 inverters, 13 AO32,
                               9 XOR2 and others) and ``u_refresh.fold_written``
cells removed                  28 gates of the 1.0 cones, all within x 136.6 to
                               140.1 um, y 62.9 to 66.4 um
cells resized or moved         0
where the new cells sit        x 45.8 to 167.7 um, y 9.7 to 77.8 um, most of them
                               around the refresh engine; the new flop at
                               (137.2, 65.1) um
nets routed again              190 by the stage, 225 by sign-off's count
router violations              0
post-route repair              none needed: every scene met its margins
=============================  ======================================================

Sign-off counts 225 rerouted nets against the stage's 190, because detailed
routing also moves wires of neighbouring nets. Each figure is a goal of the
ECO's configuration, with its bound derived from the patch: cells added at
most 128 (the 106 patch cells and a fifth more for repair buffers), removed at
most 96 (the gates of the 1.0 cones of the three changed registers, the only
ones that can become dead), moved 0, and rerouted nets at most 300 (the 190
nets of the touched cells and half again).

Before and after
----------------

Sign-off figures, extracted wires, 5% OCV. so08 is the 1.0 build, which
matched every recorded figure of so05.

========================  ==================  ==================
Figure                    1.0 (so08)          1.1 (so09)
========================  ==================  ==================
func setup SS             +48.9 ps            +48.9 ps
func setup TT             +276.7 ps           +276.5 ps
func setup FF             +311.8 ps           +311.8 ps
func hold SS              +27.4 ps            +27.3 ps
func hold TT              +16.6 ps            +16.6 ps
func hold FF              +9.1 ps             +9.1 ps
shift setup SS            +7,184.0 ps         +7,183.1 ps
shift setup TT            +7,393.0 ps         +7,393.1 ps
shift setup FF            +7,505.2 ps         +7,505.3 ps
shift hold SS, TT, FF     +27.9, +16.6,       +27.9, +16.6,
                          +9.1 ps             +9.1 ps
TNS, every scene          0                   0
cells placed              51,707              51,785
cells synthesized         43,971              43,918
utilization               55.83%              55.86%
wire length               308,280 um          309,283 um
power                     51.42 mW            51.42 mW
IR drop VDD               0.45%               0.45%
DRC                       0 (30,994 stock     0 (31,010 stock
                          markers)            markers)
LVS                       passes              passes
mutants                   27 of 30, 17 of 20  27 of 30, 17 of 20
========================  ==================  ==================

The synthesized count of 1.1 is that of the patched RTL synthesized whole,
which sign-off compares with the routed ECO netlist (``equiv``). It is not the
count of the routed database, which holds the 1.0 cells and the patch.

The views of the ECO's database agree with its flat timing within 7.31 ps at
SS (``apb_psel`` setup), 5.35 ps at TT and 4.83 ps at FF (``make check-views``
on the e01 build). The views of 1.0, rebuilt by the same revision, gave 9.42,
5.35 and 5.31 ps, as in so05. On the e01 build two copies abut with zero opens
in the abstract and the GDS, the side pins of four stacked copies route, the
bus hop has 490.4 ps of setup and 76.6 ps of hold slack at its worst corners,
and the scan description matches the scan shift simulation of the routed
netlist on all eight chains.

What failed on the way
----------------------

* A first copy of the cones found none of their leaves: the database escapes
  the brackets of register names (``det_llr\[0\]``), which the netlist does
  not. Names are compared without the escapes.
* Tcl's regular expressions take the greediness of their first quantifier, so
  the netlist parser first read the whole file as one cell.
* A call of ``make equivalence`` with the patched file list in ``RTL_LIST``
  rebuilt the 1.0 database from the patched RTL, since that variable also
  drives the 1.0 synthesis; the proof then compared two patched designs. The
  patch copy now reads ``rtl/files.f`` by name, and 1.0 was rebuilt.
* The first ``[frozen]`` table listed the ECO's new cells as exceptions. Added
  cells are not changes of placement, so the pattern matched nothing and
  failed, while the 28 removed gates failed ``placement``. The table now lists
  the removed gates by name and the new flip-flop, the clock tree's one new
  sink.
* so09's ``faults`` check stopped on a fault entry without a name; the entry
  was named and the check run alone (see the run table).

``runs/e01-routed.png`` is the routed layout of the ECO's build, with its
signal and clock wires (``make picture-routed`` on ``build/eco1``).

Not run: a hold-time simulation of the new paths, which static timing covers,
and a scan test of the new flop beyond the shift simulation of its chain.
