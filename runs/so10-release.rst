==========================================================
so10 and so11: release 1.1 from a clean clone of 3b6b0cc
==========================================================

A clean clone of commit 3b6b0cc, with ``build/`` empty, ran three steps on 8
threads:

1. ``make signoff THREADS=8`` (so10): synthesis and the flow of 1.0 to GDS,
   the ECO of 1.1 on that database (``make eco1``), ``signoff run`` with
   ``signoff/ddnp.toml`` and with ``signoff/ddnp_eco1.toml``, and every own
   check with the fault that it must find. It took 71 minutes.
2. ``make views THREADS=8``: the views of 1.1 from the ECO's database.
3. ``signoff run signoff/ddnp_eco1.toml --release -j 8`` (so11), which allows
   nothing open. The views and the release run took 24 minutes together.

The layout repeats exactly: the final DEFs of 1.0 and of the ECO, the ECO's
patch DEF and both final netlists are byte for byte those of the working build
of e01, and both configurations matched every item of ``runs/signoff.csv`` in
their record check.

.. code-block:: text

   so10  SIGNOFF PASS ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   so10  SIGNOFF PASS ddnp-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   so11  SIGNOFF PASS ddnp-eco1: 31 passed; not applicable: antenna, rebuilt, levels
         (report.json: verdict PASS, release true, nothing not run)

Excerpts of so10's ECO configuration:

.. code-block:: text

   PASS  frozen     7 of 7 items     ports, pins, pin_order, outline: 0 changes
                                     placement: frozen.except allows 28 changes
                                     clock_tree: frozen.except allows 1 changes
   PASS  goals      10 of 10 items   cells_added 106 (at most 128), cells_removed 28 (at most 96),
                                     cells_moved 0 (at most 0), nets_rerouted 225 (at most 300)
   PASS  faults     1 of 1 items     fold_write_kept: caught by bench:run/test=st_race,cases=eco1:
                                     BENCH FAIL target 3 address 45 reads ...
   PASS  equiv      6 of 6 items     outputs: 80 of 80 outputs proved equal to the synthesised netlist
   PASS  rtl        7 of 7 items     note: not a full proof: 636 of 33843 compare points rest on
                                     20000 random cycles
   PASS  mutants    2 of 2 items     all: 27 of 30 caught; control: 17 of 20 caught
   PASS  coverage   3 of 3 items     lines: 99.632 %, 1082 of 1086 covered
   PASS  slack      45 of 45 items   setup/func/SS: 0.048854 ns
   PASS  ir         2 of 2 items     drop/VDD: 0.45286 %, drop/VSS: 0.39514 %
   PASS  record     21 of 21 items

Own checks of so10, each with its fault seen failing:

.. code-block:: text

   1.0 build
   scan-sim detects the swapped, short and cut chains and the flop left out
   reset-sim detects the missing reset
   check_floorplan: 11 passed, 0 failed
   check-floorplan detects the overfull core
   check-floorplan detects the SLVT-heavy netlist
   check_clock: 3 passed, 0 failed, at SS on extracted wires
   Verdict: EQUIVALENT (1.0 routed netlist against rtl/)
   Verdict: EQUIVALENT (ECO routed netlist against the patched RTL)
   Verdict: INCONCLUSIVE (exit 2)  the proof does not pass the 1.0 netlist against the patched RTL
   ECO build
   check_floorplan: 11 passed, 0 failed
   check_clock: 3 passed, 0 failed, at SS on extracted wires
   PASS views SS: 46 groups, 676 times, worst 7.31 ps
   PASS views TT: 46 groups, 676 times, worst 5.35 ps
   PASS views FF: 46 groups, 676 times, worst 4.83 ps
   check-views detects the slow arc
   check_abutment: 36 pairs, 36 joined on M5
   check_abutment_gds: 36 pairs, 36 joined across the seam
   check-abutment detects the shifted pin in the abstract and in the layout
   stack_access: 452 side pins of four copies at a pitch of 121.92 um routed
   check-stack detects side pins off the tracks
   PASS scan description: 8 chains, 10980 flops, lengths and parities as simulated
   check-scan-description detects the longer chain, the changed parity and the missing chains
   scan_description.tcl refuses the cut chain, the gate, the joined chains and the flop in no chain
   clock_latency clk SS: 10784 pins, 6 of them SRAM, insertion 282.7 ps, skew 44.4 ps
   bus_hop SS (model): 36 pairs, setup slack 490.4 ps, hold slack 157.3 ps
   bus_hop FF (model): 36 pairs, setup slack 675.2 ps, hold slack 76.6 ps

CI's test command ran on another clean clone of 3b6b0cc beside so11, with an
empty ``HOME``, and passed in 9 minutes.
