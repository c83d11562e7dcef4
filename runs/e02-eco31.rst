=================================================
e02: the functional ECO of release 3.1
=================================================

Release 3.1 changes how the memory handshake meets a reset of one domain
alone (``eco/rtl.patch``). The RTL, testbench and flow of 3.0 stay as they
are, so the change reaches the layout only as an ECO on the routed 3.0
database. ``make eco31 THREADS=8`` on the working tree of 8c7ecbb applied the
patches to copies of ``rtl/`` and ``tb/``, synthesized the patched RTL, and ran
``flow/eco31_patch.tcl`` on ``build/ddnp/final.odb`` (final DEF md5
898bfffc6d9a61058ba6fdc45f6e3ce6, that of r13), followed by the post-route
repair stage, final and GDS of the 3.0 flow, all in ``build/eco31``. The whole
ECO took 3 minutes. Sign-off ran on that build with
``signoff/ddnp_eco31.toml`` and recorded its figures (so20). The ECO's final
DEF has md5 5bef88aaa77893b2d53dec3b762d390c, the same in a second build.

The fault before the fix
------------------------

The 3.1 testbench was written from the specification and first run on the 3.0
RTL. The run ``reset_apb`` of ``tests/cases/eco31`` fails there, at its first
new scenario, an ST read that waits for its grant in a fold when the APB
side's reset comes, followed by a read of another word:

::

   BENCH FAIL target 1 address 232 reads 00513fa01b2c0d650047cc0419c1152b,
       expected 545c10b7eb4d0a28a1a6e4dc0b46adec (cycle 38626, control 151, bus 29)

The read after the reset was answered by the completion of the read taken
before it, and returned that read's word. With the 3.0 wait bound assertion
taken out of a scratch copy, so that every step reports, the status read and
the ST read after a write held by a refresh lock, the write after it and the
second reset fail as well:

::

   BENCH FAIL target 4 address 0 reads 00000000000000000000000010c15839,
       expected 00000000000000000000000000000001 (cycle 42284, control 161, bus 32)
   BENCH FAIL register 0x010 reads 003eeceb, expected 00000000
   BENCH FAIL target 1 address 234 reads 8b2e8d000a353dd0aa50746b15da99e8,
       expected 00000000000000000000000000000000 (cycle 53125)

The same run fails with the new guard stuck off in the patched RTL
(``tests/faults/mem_owned_off.tcl``), which the ECO's configuration plants
(``faults`` in so20). On the patched RTL, the run first failed the RTL's own
wait bound assertion after the status read (``memory access waited longer
than its bound``): the assertion held the count of the cycle after the access
to the plain bound of 40. The assertion now checks only while an access is
open (design review G8).

The patch
---------

The patch changes the next state of ``u_core_ctrl.u_mem_sink.acknowledge`` and
``u_core_ctrl.u_cfg_sink.acknowledge`` (no reset, held through the core's
reset), the enables of five clock gates in ``u_apb_regs`` (the command
register and the four data registers, which an APB reset now clears one cycle
after their request falls), and adds the register ``u_core_ctrl.mem_owned``.
The stage parses the netlist of the patched RTL, copies the fan-in cones of
those seven cells and of the new register back to registers, macros and ports,
connects the leaves to the same registers of the database by name, and removes
the old gates that then drive nothing. The two acknowledges take the new
netlist's register names, since they lose their reset; with the old names the
equivalence proof of the routed netlist ended undecided.

=============================  ======================================================
Change                         e02, ``reports/eco31_patch.cells``
=============================  ======================================================
cells rewired                  8 (2 acknowledges, 5 clock-gate enables, 1 new flop)
cells added                    86: 85 gates of the cones (31 inverters, 8 AND2,
                               7 AND3, 6 XOR2 and others) and ``u_core_ctrl.mem_owned``
cells removed                  14 gates of the 3.0 cones, within x 132.9 to 140.6 um,
                               y 70.5 to 75.3 um
cells resized or moved         0
the new flop                   ``SDFHx1_ASAP7_75t_L`` at (137.4, 76.1) um, on the
                               clock leaf and ``scan_en`` net of
                               ``u_core_ctrl.u_mem_sink.acknowledge``, after it in
                               scan chain 2 (1,518 flops, parity 0)
nets routed again              164 by the stage, 184 by sign-off's count
router violations              0
post-route repair              none needed: every scene met its margins
=============================  ======================================================

Each figure is a goal of the ECO's configuration, bounded from the patch:
cells added at most 106 (the 86 patch cells, the 2 renamed registers and a
fifth more for repair buffers), removed at most 99 (the 97 gates of the 3.0
cones of the seven changed cells and the 2 renamed registers), moved 0, and
rerouted nets at most 246 (the 164 nets of the touched cells and half again).
Sign-off counts 88 added and 16 removed, since it counts each renamed register
on both sides.

Sign-off's synthesized netlist
------------------------------

The first sign-off of the ECO took the patched RTL synthesized whole as its
synthesized netlist, as release 1.1 did. Its ``equiv`` check then ended in an
error: "10 of 10851 registers' next states are undecided:
u_detect.g_pattern[6].u_filter.g_tap[0].product_high[0] ...". Synthesis maps
that filter tap's multiplier otherwise when the whole RTL is synthesized again,
and the routed database keeps the 3.0 cells, which the ECO does not touch. A
patience of 4 gave the same result. The ECO's configuration therefore takes
the database's netlist after the patch (``build/eco31/eco31_patch.v``: the 3.0
cells with the patched cones, before post-route repair) as its synthesized
netlist. ``equiv`` then proves the routed netlist equal to it in 158 s, the
testbench passes on it in ``gatesim``, and ``make equivalence-final`` proves the
routed ECO netlist equal to the patched RTL with the equivalence tool
(EQUIVALENT). Sign-off's ``rtl`` check proves 10,260 of 10,878 registers against
the patched RTL and covers the rest over random cycles, as for 3.0.

Before and after
----------------

Sign-off figures, extracted wires, 5% OCV, typical-only SRAM views (estimates).

========================  ==================  ==================
Figure                    3.0 (so17)          3.1 (so20)
========================  ==================  ==================
func setup SS             +32.2 ps            +32.2 ps
func setup TT             +173.6 ps           +174.0 ps
func setup FF             +202.3 ps           +201.6 ps
func hold SS, TT, FF      +30.7, +18.0,       +31.2, +18.0,
                          +9.9 ps             +9.9 ps
shift setup SS, TT, FF    +553.0, +637.2,     +552.6, +630.5,
                          +676.7 ps           +671.5 ps
shift hold SS, TT, FF     +30.7, +18.0,       +31.2, +18.0,
                          +9.9 ps             +9.9 ps
TNS, every scene          0                   0
cells placed              47,523              47,595
utilization               55.55%              55.58%
wire length               306,769 um          308,447 um
hold buffers              701                 701
clk insertion, skew       266.8, 49.5 ps      267.6, 49.5 ps
pclk insertion, skew      265.4, 11.3 ps      265.4, 11.4 ps
power at TT               55.43 mW            55.44 mW
IR drop VDD, VSS          0.56%, 0.54%        0.56%, 0.54%
DRC                       0 (29,646 stock     0 (29,682 stock
                          markers)            markers)
LVS                       passes              passes
mutants                   27 of 30, 17 of 20  27 of 30, 17 of 20
coverage                  99.6%, 97.5%        99.6%, 97.5%
========================  ==================  ==================

The clock figures, hold buffers and utilization come from ``make
eco31-checks`` on a build with the same final DEF; those of 3.0 from r13. The
routed picture is ``runs/e02-routed.png``. The views of the ECO's database agree with its flat timing within 3.26 ps at SS,
3.63 ps at TT and 3.50 ps at FF in both modes. Two copies abut with zero opens
in the abstract and the GDS, the side pins of four stacked copies route, the
scan description matches the scan shift of the routed netlist on all eight
chains, and the swapped gate is found in the ECO's routed netlist.

The hop between stacked copies keeps 401.4 ps of setup slack at SS and 85.0 ps
of hold slack at FF, against 425.5 and 85.2 ps in 3.0. The cone of the
configuration acknowledge reads the capture state, which the bus stage's
``valid``, ``first`` and ``slot`` registers feed, and the netlist of the patched
RTL reaches them through buffers of its own. The stage copies those four
buffers and places them between the registers and the cone, so the registers
drive longer wires, and their clock to output at SS rises by 21 to 32 ps
(``bus_out_valid`` from 441.4 to 473.2 ps). The port budgets still hold. Reading
the nets that the 3.0 cells already use would avoid it, and is left for a new
base layout.

What failed on the way
----------------------

* The cone walk reached ports for the first time (``apb_psel``,
  ``apb_penable``), and the procedure that finds a port's net after its input
  buffer, unused in 1.1, had a bracket error.
* With the old register names the proof of the routed netlist ended
  INCONCLUSIVE, since the acknowledges no longer have a reset; renaming them
  as the new netlist does gave EQUIVALENT.
* The first sign-off (``equiv`` undecided, above), and its ``faults`` check,
  which the 3.0 testbench alone did not catch until the 3.1 cases were in.
