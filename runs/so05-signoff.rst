================================================
so05: recorded sign-off of the trimmed die (r06)
================================================

The run took the build of r06 (commit 918452d, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``): ``signoff run signoff/ddnp.toml -j 8 --record`` in
both modes, then every own check with the fault that it must find, the new
stack, clock-latency and bus-hop checks included. Sign-off took 20 minutes and
the own checks 16. It ended in SIGNOFF PASS and wrote its figures to
``runs/signoff.csv``; every own check passed and caught its fault.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 240 s
   PASS  crossings    12 of 12 items passed, 306 s
   PASS  bench        16 of 16 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  ir           2 of 2 items passed, 1198 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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

.. code-block:: text

   setup/func/SS  0.048854 ns, u_detect.g_branch[0].u_branch_metric.metric[1]$_DFF_P_/QN
                  to u_detect.g_state[0].u_acs.reliability[4]$_DFF_P_/D
   hold/func/FF   0.009109 ns, u_detect.g_branch[14].u_branch_metric.metric[4]$_DFF_P_/QN
                  to u_detect.g_branch[14].u_branch_metric.metric[2]$_DFF_P_/SI
   drop/VDD       0.45286 % (at most 3), 3.17 mV at clkbuf_leaf_7_clk
   drop/VSS       0.39514 % (at most 3), 2.77 mV at clkbuf_3_1_0_clk
   PASS views SS: 46 groups, 676 times, worst 9.42 ps
   PASS views TT: 46 groups, 676 times, worst 5.35 ps
   PASS views FF: 46 groups, 676 times, worst 5.31 ps
   stack_access: 452 side pins of four copies at a pitch of 121.92 um routed
   bus_hop SS (model): 36 pairs, setup slack 490.4 ps (bus_out_slot[0] fall), hold slack 157.2 ps
   bus_hop FF (model): 36 pairs, setup slack 675.2 ps (bus_out_slot[0] rise), hold slack 76.6 ps

Against so04 the func setup WNS fell from +52.7 to +48.9 ps and the worst FF
hold from +9.7 to +9.1 ps, both after the new placement of r06. Power is
51.4 mW at TT on the ``workload`` bench (30.9 mW of it the SRAMs' stated
figures), and the DRC deck found no violation on 65 of 325 windows, beside
30,994 markers in 13 rules that stock blocks break too.
