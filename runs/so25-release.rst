=================================================
so25 and so26: release 4.0
=================================================

Release 4.0 is commit 1034c50: the 3.1 function laid out afresh with spare
cells, decap and the bus stage clocked one tree level early (r18). A clone of
1034c50 was made beside the lock, with ``build/`` a link to an empty folder
under ``/var/cache``, and::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/so25

built the block from synthesis to GDS, ran the sign-off command with
``--record``, which wrote the clone's ``runs/signoff.csv``, and then every own
check (so25). The final DEF is byte for byte that of r18 (md5
985a0dbf8dba95d4505ac653581daf77). The sign-off command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a run that records. The release run followed
on the same build, with the views that the own checks had written (so26)::

    signoff run signoff/ddnp.toml --release -j 8 --out build/so26

ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 53 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing open.

so25 took 60 minutes at 8 threads, so26 26 minutes.

Every own check of so25 passed: the scan shift of the placed netlist and its
faults, the reset simulation of the RTL and netlist and its fault, the
floorplan, spare and scan targets (utilization 55.86%, SLVT 13.3%, 22 spare
clusters, every flip-flop within its region's reach), the utilization and
SLVT checks with their faults, the hold buffers (1,021 of at most 1,500) with
its fault, the clock trees (``clk`` 284.3 and 47.1 ps, ``pclk`` 275.5 and 7.8
ps) with their fault, the equivalence of the routed netlist with the RTL
(EQUIVALENT) with its swapped-gate fault (NOT-EQUIVALENT), the scan shift of
the routed netlist through all eight chains (longest 1,520), the views in both
modes (worst 3.29, 3.74 and 3.52 ps at SS, TT and FF) with their fault,
abutment in the abstract and the GDS (36 pairs, zero opens) with its fault,
the stack of four (452 side pins routed) with its fault, the scan description
against the scan shift with its faults, the clock latency at each corner and
the bus hop (450.3 ps setup at SS, 67.1 ps hold at FF).

After the equivalence checks, the target of the view checks synthesized and
laid the block out a second time in the same build, although no input of a
stage had changed. The second final DEF is byte for byte the first, so the
views and their checks stand on the layout that so25 signed off; the cause of
the rebuild was not found.
