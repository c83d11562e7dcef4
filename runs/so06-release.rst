==========================================================
so06 and so07: release 1.0 from a clean clone of 9088e3b
==========================================================

A clean clone of commit 9088e3b, with ``build/`` empty and an empty ``HOME``,
ran three steps on 8 threads:

1. ``make signoff THREADS=8`` (so06): synthesis, the flow to GDS through the
   post-route ECO stage, ``signoff run signoff/ddnp.toml -j 8`` in both modes,
   and every own check with the fault that it must find. It took 37 minutes.
2. ``make views THREADS=8``: GDS, LEF, Liberty at SS, TT and FF, netlist,
   SPEF and the SDC of each mode.
3. ``signoff run signoff/ddnp.toml --release -j 8`` (so07), which allows
   nothing open. It took 21 minutes.

The build equals that of so05: so06's figures match ``runs/signoff.csv`` in
all 21 items of the record check, and the own checks gave the same numbers.

.. code-block:: text

   so06  SIGNOFF PASS ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   so07  SIGNOFF PASS ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
         (report.json: verdict PASS, release true, nothing not run)

Excerpts of so06, by group of checks:

.. code-block:: text

   function
   PASS  bench       16 of 16 items     run/test=workload | BENCH PASS
   PASS  coverage    3 of 3 items       lines | 99.63 % (at least 90), 1077 of 1081 covered
   PASS  mutants     2 of 2 items       all | 90 % (at least 85), 27 of 30 caught
                                        control | 85 % (at least 70), 17 of 20 caught
   PASS  gatesim     24 of 24 items     synth/test=workload | passes from seed1, seed2, seed3, ones
   logic
   PASS  size        2 of 2 items       cells | 43905 cells (at most 1.53e+05), buffers and ties aside
   PASS  equiv       6 of 6 items       outputs | 80 of 80 outputs proved equal to the synthesised netlist
   PASS  rtl         7 of 7 items       outputs | 80 of 80 outputs proved equal to the RTL
   PASS  crossings   12 of 12 items     unlisted/func | 0 crossings with no [[crossing]] entry
   layout
   PASS  routing     6 of 6 items       opens | 0 of 55026 signal nets open
   PASS  power       4 of 4 items       total | 51.42 mW on the run test=workload, mode func, corner TT
   PASS  ir          2 of 2 items       drop/VDD | 0.45286 % (at most 3), 3.17 mV at clkbuf_leaf_7_clk
                                        drop/VSS | 0.39514 % (at most 3), 2.77 mV at clkbuf_3_1_0_clk
   decks
   PASS  drc         3 of 3 items       deck | ran 258 rules, 0 violations on 65 of 325 windows
   PASS  lvs         7 of 7 items       gds/wires | 0 wires, vias or pins of the database are missing
   timing
   PASS  slack       45 of 45 items     setup/func/SS | 0.048854 ns, hold/func/FF | 0.009109 ns
   PASS  clocks      13 of 13 items     port_skew/func/SS/clk | 0.0043347 ns (at most 0.04705)
   PASS  electrical  13 of 13 items     slew/func/SS | 0 pins over; worst 0.1934 ns (at most 0.32)
   PASS  constrained 19 of 19 items     input_delay/func | 0 inputs have no set_input_delay
   PASS  exceptions  3 of 3 items       paths | 0 of 11 exceptions match no path in any mode
   project
   PASS  lock        2 of 2 items       files | 0 of 1 locked files are missing or changed
   PASS  goals       6 of 6 items       channel_gbps | 4.2508 (at least 4.25)
   PASS  record      21 of 21 items     listed | 0 figures are not in runs/signoff.csv

=====  ======  =============  ============
Mode   Corner  Setup (ps)     Hold (ps)
=====  ======  =============  ============
func   SS      +48.9          +27.4
func   TT      +276.7         +16.6
func   FF      +311.8         +9.1
shift  SS      +7,184.0       +27.9
shift  TT      +7,393.0       +16.6
shift  FF      +7,505.2       +9.1
=====  ======  =============  ============

TNS is 0 in every mode and corner. Own checks of so06 on the same build:

.. code-block:: text

   scan shift passed: 8 chains, longest 1538 flops
   reset passed: no output unknown in 1593 clk and 300 pclk cycles after release
   PASS utilization (55.83%)
   PASS slvt share (4019 of 51707 cells, 7.8%)
   PASS clk tree (10783 pins, 6 of them SRAM, insertion 282.7 ps, skew 44.4 ps)
   PASS pclk tree (222 pins, 0 of them SRAM, insertion 160.6 ps, skew 5.7 ps)
   PASS views SS: 46 groups, 676 times, worst 9.42 ps
   PASS views TT: 46 groups, 676 times, worst 5.35 ps
   PASS views FF: 46 groups, 676 times, worst 5.31 ps
   PASS abutment: every bus_out pin of u_upper touches its bus_in twin of u_lower, zero opens
   PASS abutment gds: the metal of every bus_out pin of u_upper runs into its bus_in twin of u_lower, zero opens
   stack_access: 452 side pins of four copies at a pitch of 121.92 um routed
   bus_hop FF (model): 36 pairs, setup slack 675.2 ps, hold slack 76.6 ps

Each own check also failed on its planted fault in the same run: swapped,
short and cut chains and a flop left out, a missing reset, an overfull core,
an SLVT-heavy netlist, an SRAM clocked from the root, a slow arc in the SS
model, a bus pin shifted by one track, and a stack pitch half an M4 track off.

Sign-off reports five checks as not applicable, each for the reason that the
README gives. Not run: flat timing across a hierarchy, since the block is one
flat level, and the SRAMs at any corner but typical.
