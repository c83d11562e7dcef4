====
Runs
====

Each row is one run of the flow or of a sign-off subset that decided something.
The figures are at SS, 0.63 V, 100 C with 5% OCV, and rest on the typical-only
SRAM model, so they are estimates until the SRAMs have slow and fast views.
Placement figures use estimated wire parasitics. A record of each run is in
this folder under the run's name.

=====  ==========  ==========================  ========  ========  ==========  ========  =====  ===========  =========
Run    Commit      Stage reached               WNS (ps)  TNS (ns)  Hold (ps)   Overflow  DRC    Cells        Util. (%)
=====  ==========  ==========================  ========  ========  ==========  ========  =====  ===========  =========
s01    5cc43ad*    synthesis, TAPS 3 and 4     -116      -52.4     n/a         n/a       n/a    41,915 /     n/a
                                                                                                49,606
p01    10f463f     detailed placement          +45.6     0.0       not run     not run   n/a    52,765       52.0
c01    1b2a61e*    clock trees                 +44.6     0.0       +10.0       n/a       n/a    56,734       53.5
r01    1e4acc6*    detailed route, 1 marker    not kept  not kept  not kept    0         1      not kept     not kept
r02    282d4e8     GDS                         +33.9     0.0       +8.8        0         0      57,888       54.0
so01   282d4e8     whole sign-off run          passes    0.0       passes      n/a       0      57,888       54.0
v01    e244713*    views, registered APB       n/a       n/a       n/a         n/a       n/a    not kept     not kept
r03    489dcf8     GDS, three taps             +40.6     0.0       +3.3        0         0      50,595       49.7
r04    28d0117     GDS, frozen outline         +50.0     0.0       +4.0        0         0      51,116       55.6
so02   28d0117     whole sign-off run          +60.0     0.0       +6.3        n/a       0      51,116       55.6
so03   28d0117     whole sign-off, recorded    +60.0     0.0       +6.3        n/a       0      51,116       55.6
r05    072fbf9     GDS, ECO stage              +40.4     0.0       +10.1       0         0      51,803       55.7
so04   c3dbe78*    whole sign-off, recorded    +52.7     0.0       +9.7        n/a       0      51,803       55.7
r06    918452d     GDS, die on track           +40.5     0.0       +10.1       0         0      51,707       55.8
so05   918452d     whole sign-off, recorded    +48.9     0.0       +9.1        n/a       0      51,707       55.8
so06   9088e3b     clean clone, make signoff   +48.9     0.0       +9.1        n/a       0      51,707       55.8
so07   9088e3b     release run (--release)     +48.9     0.0       +9.1        n/a       0      51,707       55.8
so08   d866390*    whole sign-off of 1.0       +48.9     0.0       +9.1        n/a       0      51,707       55.8
e01    d866390     GDS, functional ECO         +40.5     0.0       +10.1       0         0      51,785       55.9
so09   a2ad3d7*    whole sign-off of the ECO   +48.9     0.0       +9.1        n/a       0      51,785       55.9
so10   3b6b0cc     clean clone, make signoff   +48.9     0.0       +9.1        n/a       0      51,785       55.9
so11   3b6b0cc     release run of the ECO      +48.9     0.0       +9.1        n/a       0      51,785       55.9
r07    bfe087c     GDS, 1.1 RTL in the flow    +48.6     0.0       +10.1       0         n/a    52,011       55.8
r08    f5c90e9*    GDS, chains in tree order   +34.8     0.0       +10.2       0         n/a    46,753       54.3
r09    d96ad44*    GDS, 2.0 outline            +48.1     0.0       +10.3       0         0      47,114       55.8
so12   d96ad44*    whole sign-off, recorded    +57.5     0.0       +9.5        n/a       0      47,114       55.8
so13   bc1180d     clean clone, make signoff   +57.5     0.0       +9.5        n/a       0      47,114       55.8
so14   bc1180d     release run (--release)     +57.5     0.0       +9.5        n/a       0      47,114       55.8
r10    4e913cb*    GDS, 2.0 at 833 ps          +26.4     0.0       +9.9        0         n/a    48,014       56.2
r11    1ed15fd     GDS, re-pipelined RTL       +23.6     0.0       +10.3       0         n/a    47,523       55.6
so15   1ed15fd     whole sign-off, stopped     not run   not run   not run     n/a       0      47,523       55.6
r12    a758bd0     GDS, exceptions at ends     +23.6     0.0       +10.3       0         n/a    47,523       55.6
so16   a758bd0     whole sign-off, 1 failure   +32.2     0.0       +9.9        n/a       0      47,523       55.6
r13    039adaf     GDS, bound in shift         +23.6     0.0       +10.3       0         n/a    47,523       55.6
so17   039adaf     whole sign-off, recorded    +32.2     0.0       +9.9        n/a       0      47,523       55.6
so18   4f3fc01     clean clone, make signoff   +32.2     0.0       +9.9        n/a       0      47,523       55.6
so19   4f3fc01     release run (--release)     +32.2     0.0       +9.9        n/a       0      47,523       55.6
e02    8c7ecbb     GDS, functional ECO         +23.6     0.0       +10.3       0         n/a    47,595       55.6
so20   8c7ecbb     whole sign-off of the ECO   +32.2     0.0       +9.9        n/a       0      47,595       55.6
so21   47f233a     clean clone, make signoff   +32.2     0.0       +9.9        n/a       0      47,595       55.6
so22   47f233a     release run of the ECO      +32.2     0.0       +9.9        n/a       0      47,595       55.6
r14    1b3ef84*    GDS, 3.1 RTL, no spares     +25.7     0.0       +10.0       0         n/a    47,607       55.7
r15    28b197a*    routed, spares, subset      +27.2     0.0       +10.3       0         0      47,954       55.8
r16    28b197a     GDS, spares, 40 pF decap    +25.7     0.0       +10.9       0         n/a    47,954       55.8
so23   28b197a     whole sign-off, record off  +33.0     0.0       +10.6       n/a       0      47,954       55.8
r17    1a2aa56*    GDS, decap in every gap     +23.3     0.0       +10.3       0         n/a    48,259       55.9
so24   1a2aa56*    whole sign-off, recorded    +31.1     0.0       +10.0       n/a       0      48,259       55.9
r18    1034c50*    GDS, bus stage clock early  +25.9     0.0       +10.3       0         n/a    48,113       55.9
so25   1034c50     clean clone, make signoff   +31.9     0.0       +9.9        n/a       0      48,113       55.9
so26   1034c50     release run (--release)     +31.9     0.0       +9.9        n/a       0      48,113       55.9
e03    079bd00*    GDS, ECO in metal           +25.7     0.0       +10.3       0         n/a    48,113       55.9
so27   079bd00*    whole sign-off of the ECO   +31.8     0.0       +9.7        n/a       0      48,113       55.9
so28   ee179ae     clean clone, make signoff   +31.8     0.0       +9.7        n/a       0      48,113       55.9
so29   ee179ae     release run of the ECO      +31.8     0.0       +9.7        n/a       0      48,113       55.9
=====  ==========  ==========================  ========  ========  ==========  ========  =====  ===========  =========

The synthesis slacks of s01 are the synthesis tool's estimate at TAPS 3 with
ideal clocks, before any repair.
Run s01 used the RTL of 5cc43ad before its fold rounded (marked ``*``).
Runs c01 and r01 ran on the working tree over the commit shown (marked
``*``), with the clock-tree and routing flow before its commit, and r01 also
with RTL timing fixes that were later committed as 1b2a61e. The row of r02 is
its last run (D).
From c01 on, WNS and TNS are func setup at SS, and hold is the worst at FF over
func and shift. Shift setup met only from efc5c4e on (r02). Figures of c01 use
estimated wires, r01 the global routes, and r02 the extracted wires of the
routed block. The timing and size of r01 were overwritten by the next run
before they were recorded.
Run v01 ran on the working tree of a branch over the commit shown, whose
change was then merged. Runs so02 and so03 took the build of r04; so02 failed
only its record check, which needs a recorded run, and so03 recorded the
figures and passed. The WNS of r03 and r04 is the flow's own at SS, and that of
so02 and so03 is sign-off's; their hold is the worst at FF.
Runs r05 and r06 put a post-route ECO stage between detailed routing and
final, and time ``scan_en`` in shift mode; their WNS and hold are the flow's
own after that stage. so04 ran on the working tree of c3dbe78, whose layout
inputs are those of r05, and so05 on the build of r06; both wrote
``runs/signoff.csv`` and ran every own check.
so06 and so07 are release 1.0: a clean clone of 9088e3b with an empty
``build/``, ``make signoff``, ``make views`` and then the release run.
so08 signed off the 1.0 database as this revision's flow rebuilds it, on the
working tree of c94259e with the change of ``flow/eco.tcl`` that d866390
commits, and matched every recorded figure of so05. e01 is the ECO of release
1.1 on that database (``make eco1``); its WNS and hold are the flow's own. so09
signed off the ECO's build with ``signoff/ddnp_eco1.toml`` and wrote its
figures to ``runs/signoff.csv``. Its ``faults`` check stopped on a fault entry
without a name, and passed once the entry was named and the check run alone.
so10 and so11 are release 1.1: a clean clone of 3b6b0cc with an empty
``build/``, ``make signoff`` (both configurations and every own check), ``make
views`` and the release run of the ECO's configuration. Their row gives the
ECO's figures; so10's 1.0 configuration gave those of so08.

r07 to r09 and so12 are release 2.0. r07 is the 1.1 RTL of the mainline
through the 1.1 flow and outline. r08 ran on the working tree of f5c90e9 with
the 1.1 outline put back in ``flow/settings.tcl`` (``THREADS=4``), to size the
2.0 outline. r09 ran on the working tree of d96ad44, whose layout inputs are
those of 8976dec; so12 signed off its build and wrote ``runs/signoff.csv``.
Their WNS and hold are the flow's own for r07 to r09 and sign-off's for so12.
Before r09 a first build in the 2.0 outline (not kept as a run) moved the core
reset tree onto a scan flop in the new stitching stage; sign-off's crossings
check found it, and r08 records the fix.
so13 and so14 are release 2.0: a clean clone of bc1180d with an empty
``build/``, ``make signoff``, ``make views`` and the release run.

From r10 on, the period is 833 ps. Run r10 ran on a branch over the commit
shown (marked ``*``), with ``shift`` constraints that cut the paths between
the domains with ``-through``; its flow stopped on utilization. r11, r12 and
r13 have the same layout figures; WNS and hold of the GDS rows are the flow's
own, and those of the sign-off rows sign-off's. so15 was stopped after 17
checks had passed, because the view check of r11 ran for over ten minutes on
one port in ``shift``. so16 failed ``constrained`` alone, on the paths between
the two shift clocks without a bound, which 039adaf bounds (``runs/r12-speed-grade.rst``).
so18 and so19 are release 3.0: a clean clone of 4f3fc01 with an empty
``build/``, ``make signoff``, ``make views`` and the release run
(``runs/so18-release.rst``).

e02 and so20 are release 3.1. e02 is the ECO of 3.1 on the 3.0 database as
r13 built it (``make eco31``, ``runs/e02-eco31.rst``); its WNS and hold are the
flow's own. so20 signed off its build with ``signoff/ddnp_eco31.toml`` and
wrote the ECO's figures to ``runs/signoff.csv``.
so21 and so22 are release 3.1: a clean clone of 8c7ecbb with an empty
``build/`` that rebuilt 3.0 (``make gds``), moved to 47f233a, then ``make
signoff`` (both configurations and every own check), ``make views`` and the
release run of the ECO's configuration (``runs/so21-release.rst``). Their row
gives the ECO's figures; so21's 3.0 configuration gave those of so17.

r14 to r17, so23 and so24 are release 4.0 (``runs/r17-spares-decap.rst``).
r14 is the 3.1 RTL of the mainline through the 3.0 flow, on the working tree
of 1b3ef84 with the lock's RTL; r15 ran on the working tree of 28b197a before
the tie net was renamed, with a sign-off subset (structure, equiv, rtl,
crossings, placement, electrical, routing) and 30 pF of decap; r16 is 28b197a
with 40 pF of decap, which so23 signed off but for ``record``. r17 ran on the
working tree of 1a2aa56, whose layout inputs it has, and a rebuild of it in
``build/ddnp`` gave the same final DEF; so24 signed that build off, recorded
its figures and ran every own check. r18 ran on the working tree of 1034c50,
whose layout inputs it has, in ``build/r18``. so25 and so26 are release 4.0:
a clean clone of 1034c50 with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which rebuilt r18 byte for byte, recorded the
figures in the clone's ``runs/signoff.csv`` and ran every own check with the
hand-off views, and the release run. WNS and hold of the GDS rows are the
flow's own, those of the sign-off rows sign-off's.

e03 to so29 are release 4.1. e03 is the ECO in metal on the 4.0 database
(``make eco41``, ``runs/e03-eco41.rst``), run on the working tree of 079bd00,
whose layout inputs it has; its WNS and hold are the flow's own. so27 is the
whole sign-off of the ECO's configuration on that build, which passed every
check but ``record``. so28 is a clean clone of ee179ae with an empty
``build/`` and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which built
4.0 (r18 byte for byte) and the ECO (e03 byte for byte) and signed off both;
its row gives the ECO, and 4.0's figures in it are those of so25. so29 is the
release run of the ECO's configuration on that build.
