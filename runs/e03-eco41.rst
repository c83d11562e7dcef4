=====================================================
e03: the metal-only ECO of release 4.1
=====================================================

Release 4.1 ends an access phase that a master which is not reset holds
through an APB reset with ``apb_pslverr`` and no effect (``eco/rtl.patch``),
and makes the change on the routed 4.0 database with spare cells alone.
``make eco41`` applied the patches to copies of ``rtl/`` and ``tb/``, ran
``flow/eco41.tcl`` on ``build/ddnp/final.odb`` (the 4.0 layout of r18, final
DEF md5 985a0dbf8dba95d4505ac653581daf77, rebuilt byte for byte), and then the
post-route repair, final and GDS stages of 4.0, all in ``build/eco41``. The
ECO stage took 6 s and the stages after it about three minutes, and they
changed nothing: the ECO's final DEF is its ECO stage's DEF.

The fault before the fix
------------------------

The cases of ``eco/tb.patch`` were written from the interface description and
run at the end of the ``reset_apb`` run. On the 4.0 RTL the sign-off bench
stops at the first failure of each run:

::

   fail run/test=reset_core: BENCH FAIL read of 0x004: pslverr 0, its setup phase
       in the APB reset (cycle 55698, control 296, bus 52)
   fail run/test=reset_apb: BENCH FAIL held write of 0x00c: pready 0 pslverr 0 at
       the sixth rising pclk edge after presetn rose, expected 1 1 (cycle 73898,
       control 344, bus 46)

With ``+max_failures=100`` the same binary lists every case that 4.0 gets
wrong. The held ``MEM_CMD`` write to ST0 is made after the reset with zeros:

::

   BENCH FAIL register 0x00c reads 80000021, expected 00000000 under mask ffffffff
       (cycle 73963, control 344, bus 46)
   BENCH FAIL target 0 address 33 reads 00000000000000000000000000000000,
       expected 0123456789abcdeffedcba9876543210 (cycle 74149, control 344, bus 46)

and so are the PA write (target 3 address 71), the ``DATA2`` write (``0x018``
reads ``5a5ac3c3``), the ``CTRL`` write (``0x004`` reads ``00000d25``, applied
by the core), the ID read (``returns 44444e50``), and the two writes whose
setup phase came at the last edge with ``presetn`` low (ST1 word 156 and
``DATA1``), 25 lines in all. The three cases whose setup phase comes at the
first edge after ``presetn`` rises pass on 4.0, as they must. In ``reset_core``
the four reads whose setup phase the locked cases put at the last edge with
``presetn`` low fail on 4.1 unless the bench expects ``apb_pslverr`` there, so
the bench patch expects it wherever ``presetn`` was low at a setup edge. The
locked bench therefore does not pass unchanged on the patched RTL: those four
reads belong to a master that is not reset running through an APB reset, which
4.0's integration rule excluded.

The mapping
-----------

The patch was mapped by hand before it was written, and ``eco/mapping.tcl``
lists each pin that the stage moves (specification, "Release 4.1 on the
spares"). The first mapping read the reset synchronizer's first stage, which
the review (K9) and sign-off's ``crossings`` check refused ("stage 1 of 2
(u_apb_reset_sync.stage1_q) must feed one flip-flop of its own clock and
nothing else"), and its bench cases for a setup phase at the first edge after
the reset passed only because that stage had already cleared. The second
mapping reads the second stage and adds ``setup_last``, the second spare
flip-flop. Sign-off's ``electrical`` check then refused ``apb_psel`` reaching
a gate with no buffer ("1 ports meet logic with no buffer or pad between:
apb_psel"), and the path from ``apb_psel`` to ``setup_last`` missed its hold
time at FF by 4.1 ps, so two spare buffers went in. No cell of 4.0 was added
or changed for either.

==========================  ==============================================================
Used                        Spares
==========================  ==============================================================
``spare_apb2``              ``buf_0``, ``inv_0``, ``inv_1``, ``inv_2``, ``and2_0``,
                            ``or2_0``, ``ao21_0``, ``flop_pclk``
``spare_apb1``              ``buf_0``, ``flop_pclk``
``spare_frontend4``         ``and2_0``, ``and2_1``, ``inv_0``, ``or2_0``, ``or2_1``
==========================  ==============================================================

Three nets of 4.0 are cut: ``_012610_`` (the start) loses its driver, the AND5
``_048259_``, whose output moves to the new net ``u_apb_regs.access``, and
takes ``spare_frontend4_and2_0``; ``_046186_`` and ``_047025_`` lose the D pins
of ``pready_q`` and ``pslverr_q`` to two new OR2s. Five nets of 4.0 are joined
by a new load: ``apb_psel``, ``apb_penable``, ``_010817_`` (the second
stage's QN) and the QN nets of the two spare flip-flops, whose chain wires
stay. The three tie nets lose the inputs that the spares take. 13 nets are
new. The stage reported:

::

   cells_changed 0
   connections 39
   nets_changed 24
   nets_new 13
   router_violations 0
   wiring_faults 0

The floorplan check of the ECO's build (so28) lists the 15 spares as used,
holds their listed pins on their nets and the tie-offs and reach of the rest,
and counts what is left:

::

   spares left: and2 63, and3 22, ao21 21, buf 42, flop 23, inv 62, nor2 44, nor3 22, or2 41, xor2 66
   spares left in spare_apb1: 18 of 20 (and2 3, and3 1, ao21 1, buf 1, flop 1, inv 3, nor2 2, nor3 1, or2 2, xor2 3)
   spares left in spare_apb2: 12 of 20 (and2 2, and3 1, buf 1, flop 1, nor2 2, nor3 1, or2 1, xor2 3)
   spares left in spare_frontend4: 14 of 19 (and2 1, and3 1, ao21 1, buf 2, flop 1, inv 2, nor2 2, nor3 1, xor2 3)

Masks
-----

``make eco41-masks`` compares the 4.0 and 4.1 GDS layer by layer, each layer
flattened and XORed (``scripts/compare_masks.py``). Of the 40 layers and
datatypes in the two files, ten drawn layers differ, V1, M2, V2, M3, V3, M4,
V4, M5, V5 and M6, and every other layer, M1, V0 and V6 to M9 included, is
the same. The new V1 vias stand inside the cells' M1 pins, so the M1 mask is
unchanged, though sign-off's ``frozen`` check counts each of them as a change
of M1 ("layer/M1: 18 changes: _010828_ (VIA12 new at 13.149 73.827)" in the
first sign-off of the ECO), which is why the configuration holds V6 to V9 and
M7 to M9 and the mask comparison holds M1. The comparison is seen failing with
M6 left out of its list (``make eco41-masks-fault``).

The nets of 4.0 that the mapping cuts already ran on M5 and M6 (the start on
M1 to M5, ``_047025_`` and ``apb_penable`` up to M6 and M7), and their cut
pieces and new branches took those layers again. A first route with
a bound of M2 to M4 on the new nets, given before and after the
incremental session, left them on M5 and M6 all the same, with the same
wires, so the stage no longer sets it. Every changed wire lies in the 24 nets
of the mapping: the comparison of the NETS sections of the two DEF files
(``make eco41-nets``) finds those 24 nets changed and no other, so no bus net
moved.

Sign-off of the ECO
-------------------

``signoff/ddnp_eco41.toml`` includes the locked limits, takes the ECO stage's
netlist (``build/eco41/eco41.v``) as its synthesized netlist and the 4.0 final
DEF as the start of ``[frozen]``, which keeps ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` with no exception, and
holds V6 to V9 and M7 to M9. Its goals hold the cells added, removed, resized
and moved at 0 and the rerouted nets at 26 (the mapping's 24 and two
neighbours that the router may move), and it plants the new guard stuck off
(``setup_seen_off``). The first whole run of the ECO's configuration on the
working tree, on the first mapping, failed three checks:

::

   fail layer/M1: 18 changes: _010828_ (VIA12 new at 13.149 73.827), ...
   fail reset/rst_n: presetn to u_apb_reset_sync.stage1_q: stage 1 of 2
       (u_apb_reset_sync.stage1_q) must feed one flip-flop of its own clock and
       nothing else, and feeds spare_apb2_flop_pclk, u_apb_reset_sync.stage2_q
   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_psel
   fail hold/func/FF: -0.000601 ns (at least 0), apb_psel to spare_apb2_flop_pclk/D

The second mapping, the buffers and the held layers answer them (above). The
second whole run, so27, on a build of the layout inputs of 079bd00,
passed every check but ``record``, which needs the row that a recorded run
writes: 0 cells added, removed, resized or moved, 24 nets rerouted.

``make equivalence-final`` proves the routed ECO netlist against the patched
RTL. With the spare flip-flops under their spare names the proof ended
INCONCLUSIVE, with the hints of either synthesis and with the reset named as
well. With
``spare_apb2_flop_pclk`` named as the patched synthesis names ``setup_seen``
it was EQUIVALENT on the first mapping. On the second it ended INCONCLUSIVE
again until ``setup_last`` took its synthesized name,
``u_apb_regs.setup_last$_SDFF_PP0_`` (a flip-flop with a synchronous reset,
since its next state is ``apb_psel`` while ``apb_penable`` is low), and is
EQUIVALENT with it.

The second layout in the release run
------------------------------------

In so25 the target of the view checks synthesized and laid the block out a
second time, with no stage input changed. A clean clone of 0a3b1eb (the
4.0 records) built in its own folder with ``make own-checks THREADS=4
--debug=why`` did the same at the same place: after the equivalence checks
and the scan shift of the routed chains, the sub-make of ``release-checks``
printed

::

   Makefile:24: update target 'build/ddnp/synth.inputs' due to: FORCE
   Makefile:38: update target 'build/ddnp/synth/ddnp.v' due to: unknown reasons

and ran every stage again, although ``synth.inputs`` had not been rewritten
and was older than the netlist. The Makefile declared ``.SECONDARY:`` with no
prerequisites, which makes every target secondary, and so intermediate, and
make decides for an intermediate chain by rules of its own. The same clone
with ``.NOTINTERMEDIATE:`` in its place, so that no target is intermediate,
ran the whole sequence of ``own-checks`` with each of the 16 stages once. The
mainline now declares ``.NOTINTERMEDIATE:``. A second cause of a stage run
again was found on the way: the post-route repair stage, when it has nothing
to repair, copies its input database, and the copy kept its source's time,
older than the stage's inputs file, so make ran that stage again at every
call in the ECO's build. The stage now gives its copies the time of its run.
In the release run below, each stage of 4.0 and of the ECO ran once.

Release run
-----------

A clone of ee179ae was made beside the lock, with ``build/`` a link to an
empty folder under ``/var/cache``, and::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/so28

built 4.0 from synthesis to GDS (final DEF md5
985a0dbf8dba95d4505ac653581daf77, that of r18), built the ECO on it (final DEF
md5 7e4efc3a0f99c2236aa41e3c8be8274e, the same as in the working tree), ran
the sign-off command on both with ``--record`` and then every own check of
both builds (so28). The two runs ended::

    SIGNOFF PASS ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       13 of 13 items passed, 333 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       1 of 1 items passed, 84 s
    SIGNOFF PASS ddnp-eco41: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check of both builds passed. For the ECO's build: the scan shift
through its eight routed chains (longest 1,520, the two spare flip-flops in
chain 7), the four-state reset of the patched RTL and of its synthesized
netlist, the floorplan check with the spares used listed and 406 left (and its
fault, the ECO's DEF checked without the mapping), the mask and net
comparisons with their faults, the utilization (55.86%) and SLVT (13.3%)
checks with their faults, the hold buffers (1,021), the clock trees, the
swapped gate in the routed netlist, the views in both modes (worst 3.30,
3.74 and 3.51 ps at SS, TT and FF) with their fault, abutment in the abstract
and the GDS (36 pairs, zero opens), the stack of four, the scan description
against the shift, the clock latency at each corner and the bus hop (450.3 ps
setup at SS, 67.1 ps hold at FF). ``make equivalence-final`` proved the routed
netlists of 4.0 and of the ECO EQUIVALENT to their RTL. Each stage of both
builds ran once. ``make views`` wrote the ECO's views, and the release run
followed on the same build (so29), beside the last own checks of so28::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 298 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       1 of 1 items passed, 218 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddnp-eco41: 31 passed; not applicable: antenna, rebuilt, levels

with nothing open

so28 took 193 minutes at 8 threads, with other runs on the machine beside it
for most of that time, and so29 44 minutes.

Before and after
----------------

Sign-off figures of both builds from so28, extracted wires and 5% OCV, and
the own checks of each build in the same run. The timing, power and IR
figures rest on the typical-only SRAM views and are estimates.

==============================  ========================  ========================
Figure                          4.0 (so28)                4.1 (so28)
==============================  ========================  ========================
cells placed                    48,113                    48,113
spares left, ties apart         421 in 22 clusters        406; 15 used in three
func setup SS, TT, FF           +31.9, +172.8, +201.5 ps  +31.8, +172.9, +201.8 ps
func hold SS, TT, FF            +29.1, +17.8, +9.9 ps     +29.1, +17.8, +9.7 ps
shift setup SS, TT, FF          +459.8, +577.6, +643.2    the same
                                ps
shift hold SS, TT, FF           as func                   as func
hold buffers                    1,021, 5 latches          the same cells
clk insertion and skew          284.3, 47.1 ps            284.4, 47.1 ps
pclk insertion and skew         275.5, 7.8 ps             275.5, 7.8 ps
IR drop VDD, VSS                0.71%, 0.54%              0.71%, 0.54%
power at TT, workload           55.78 mW                  55.78 mW
wire length                     310,034 um                310,375 um
DRC                             0 (29,663 stock markers)  0 (29,668 stock markers)
LVS                             passes                    passes
bus hop setup SS, hold FF       450.3, 67.1 ps            450.3, 67.1 ps
views against the block         3.29, 3.74, 3.52 ps       3.30, 3.74, 3.51 ps
mutants, control mutants        27 of 30, 17 of 20        27 of 30, 17 of 20
lines and branches covered      99.6%, 97.5%              99.6%, 97.5%
==============================  ========================  ========================

The new paths lie in the ``pclk`` domain, so the ``clk`` paths that set the
setup slack at SS keep it within 0.1 ps. The worst hold at FF is 0.15 ps lower;
its path was not compared with that of 4.0. The new wire adds 341 um, and the
DRC deck finds five more markers of the rules that stock blocks break too.

What was not run
----------------

No case drives ``presetn`` for less than two ``pclk`` periods, which the
interface excludes (review K1). The four-state reset check ran on the patched
RTL and its own synthesized netlist, not on the routed ECO netlist, whose
scan outputs show chain flip-flops without reset; ``make
equivalence-final`` proves that netlist against the patched RTL instead. The
gate-level runs of sign-off start from random states and do not show the
mark's settling time after a ``presetn`` edge near a ``pclk`` edge. The
router's choice of layers was not bounded (above).
