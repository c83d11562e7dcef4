=================================================
so21 and so22: release 3.1
=================================================

Release 3.1 is commit 47f233a: the ECO of e02 with the figures of so20
recorded in ``runs/signoff.csv``. A clone of 8c7ecbb was made beside the lock,
with ``build/`` a link to an empty folder under ``/var/cache``, and
``make gds THREADS=8`` rebuilt release 3.0 from synthesis to GDS. Its final
DEF is byte for byte that of r13 (md5 898bfffc6d9a61058ba6fdc45f6e3ce6). The
clone then moved to 47f233a, which adds the recorded figures of so20, the
documentation and the CI script and changes no input of a stage, and::

    make signoff THREADS=8

built the ECO, ran the sign-off command on both configurations and then
every own check (so21). The ECO's final DEF is byte for byte that of e02 (md5
5bef88aaa77893b2d53dec3b762d390c). The sign-off command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 196 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 40 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddnp-eco31: 31 passed; not applicable: antenna, rebuilt, levels

``make views`` then wrote the hand-off views from the ECO's database, and the
release run followed on the same build (so22)::

    signoff run signoff/ddnp_eco31.toml --release -j 8 --out build/so22

ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  faults       1 of 1 items passed, 93 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddnp-eco31: 31 passed; not applicable: antenna, rebuilt, levels

with nothing open.

so21 took 87 minutes at 8 threads after the 3.0 build, so22 24 minutes.

Every own check of so21 passed. On the 3.0 build: the scan shift of the
placed netlist and its faults, the reset simulation of the RTL and netlist and
its fault, the floorplan and scan targets, the utilization and SLVT checks
with their faults, the hold buffers (701 of at most 1,500) with its fault, the
clock trees with their fault, and the equivalence of the routed netlist with
the RTL (EQUIVALENT) with its swapped-gate fault (NOT-EQUIVALENT). On the
ECO's build: the scan shift of the routed netlist through all eight chains
(longest 1,518), the reset simulation of the patched RTL and its netlist, the
floorplan and scan targets (utilization 55.58%, SLVT 13.1%), the hold buffers
(701), the clock trees (``clk`` 267.6 and 49.5 ps, ``pclk`` 265.4 and 11.4 ps),
the equivalence of the routed netlist with the patched RTL (EQUIVALENT) with
its swapped-gate fault (NOT-EQUIVALENT), the views in both modes (worst 3.26,
3.63 and 3.50 ps at SS, TT and FF) with their fault, abutment, the stack of
four, the scan description against the scan shift with its faults, the clock
latencies and the bus hop (401.4 ps setup at SS, 85.0 ps hold at FF).

The views of 3.0 were not rebuilt or checked in so21, since the views handed
off are the ECO's; release 3.0's were checked in so18 and ``make views-3.0``
still writes them.
