==========================================================
so13 and so14: release 2.0 from a clean clone of bc1180d
==========================================================

A clean clone of commit bc1180d, with ``build/`` empty, ran three steps on 8
threads:

1. ``make signoff THREADS=8`` (so13): synthesis and the flow to GDS,
   ``signoff run`` with ``signoff/ddnp.toml``, and every own check with the
   fault that it must find. It took 54 minutes.
2. ``make views THREADS=8``: the hand-off views.
3. ``signoff run signoff/ddnp.toml --release -j 8`` (so14), which allows
   nothing open. The views and the release run took 22 minutes together.

The layout repeats exactly: the final DEF is byte for byte that of the build
of r09, and sign-off's record check matched every item of
``runs/signoff.csv``, which so12 wrote on that build. The GDS differs from
r09's only in the time stamp of its header.

.. code-block:: text

   so13  SIGNOFF PASS ddnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   so14  SIGNOFF PASS ddnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
         (report.json: verdict PASS, release true, nothing not run)

Excerpts of so13:

.. code-block:: text

   PASS  goals      7 of 7 items     die_area_um2 28984.6 (at most 28985), and the locked goals
   PASS  faults     1 of 1 items     fold_write_kept: caught by the bench
   PASS  structure  7 of 7 items     note: latches that are listed: 5
   PASS  crossings  12 of 12 items
   PASS  equiv      6 of 6 items
   PASS  rtl        7 of 7 items     note: not a full proof: 644 of 33846 compare points rest on
                                     20000 random cycles
   PASS  mutants    2 of 2 items     all: 27 of 30 caught; control: 17 of 20 caught
   PASS  slack      45 of 45 items   setup/func/SS: 0.057495 ns; hold/func/FF: 0.009476 ns
   PASS  ir         2 of 2 items     drop/VDD: 0.76529 %, drop/VSS: 0.661 %
   PASS  drc        3 of 3 items     0 violations; 29661 stock-class markers not judged
   PASS  record     21 of 21 items

Own checks of so13, each with its fault seen failing:

.. code-block:: text

   scan shift passed: 8 chains, longest 1538 flops
   scan-sim detects the swapped, short and cut chains and the flop left out
   reset passed: no output unknown in 1593 clk and 300 pclk cycles after release
   reset-sim detects the missing reset
   check_floorplan: 11 passed, 0 failed (utilization 55.81%, SLVT 8.6%)
   check-floorplan detects the overfull core
   check-floorplan detects the SLVT-heavy netlist
   PASS hold buffers (1232, at most 1500)
   check-hold-buffers detects the added hold buffers
   check_clock: 3 passed, 0 failed, at SS on extracted wires
   check-clock detects the SRAM clocked from the root
   Verdict: EQUIVALENT (routed netlist against rtl/)
   Verdict: NOT-EQUIVALENT (exit 1) (the gate behind apb_pready swapped)
   PASS views func SS/TT/FF: worst 2.71, 3.04, 2.72 ps
   PASS views shift SS/TT/FF: worst 3.13, 3.58, 3.22 ps
   check-views detects the slow arc in both modes
   PASS abutment: zero opens (LEF), PASS abutment gds: zero opens
   check-abutment detects the shifted pin in the abstract and in the layout
   stack_access: 452 side pins of four copies at a pitch of 120.384 um routed
   check-stack detects side pins off the tracks
   PASS scan description: 8 chains, 10980 scan flops, 5 lock-up latches
   PASS scan description: 8 chains, 10980 flops, lengths and parities as simulated
   check-scan-description detects the longer chain, the changed parity and the missing chains
   scan_description.tcl refuses the cut chain, the gate, the joined chains, the flop in no
   chain and the two wrong latches
   bus_hop SS: setup slack 485.7 ps, hold slack 184.7 ps; FF: setup 679.9 ps, hold 90.0 ps

The figures equal those of so12 and of the own checks on the build of r09,
which the README and the integration notes give.

Not run in the release: the scratch analysis of r07 and the count of hold
buffers by the clocks of their paths (``scripts/hold_buffer_paths.tcl``),
which ran on the build of r09 alone. CI (``.ci/run``) passed from a clean
clone of 7db4e5e in 10 minutes; its inputs are those of bc1180d but for
documents and one fault script of the own checks.
