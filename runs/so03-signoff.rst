======================================================
so02 and so03: whole sign-off runs on the frozen build
======================================================

Both runs took the build of r04 (commit 28d0117: frozen RTL and outline,
``make gds`` on 8 threads) and ran ``signoff run signoff/ddnp.toml`` with
``-j 8``, in both modes at the level ``ddnp``. The block is one flat level, so
flat timing across a hierarchy does not apply. so02, started by ``make
signoff``, passed every check but ``record``, which has nothing to compare
with until a run has recorded its figures. so03 ran with ``--record``, wrote
``runs/signoff.csv`` and ended in SIGNOFF PASS. Each took about 29 minutes.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, with extracted parasitics and 5% OCV; TNS is 0 everywhere. Paths
through the SRAMs rest on their typical-only views and are estimates.

=====  ======  =============  ============
Mode   Corner  Setup (ps)     Hold (ps)
=====  ======  =============  ============
func   SS      +60.0          +15.7
func   TT      +269.3         +11.9
func   FF      +311.1         +6.3
shift  SS      +636.7         +15.7
shift  TT      +727.6         +11.9
shift  FF      +776.6         +6.3
=====  ======  =============  ============

.. code-block:: text

   setup/func/SS   0.060006 ns, u_refresh.second_cycle[1]$_SDFF_PP0_/QN to u_refresh.product[53]$_DFFE_PP_/D
   hold/func/FF    0.006293 ns, apb_pwrite to u_apb_regs.pwrite_q$_DFF_P_/D
   port_skew/func/SS/clk  0.0057612 ns (at most 0.04705); 0 of 46 port registers over
   drop/VDD        0.42214 % (at most 3), 2.95 mV at clkbuf_leaf_8_clk
   drop/VSS        0.42529 % (at most 3), 2.98 mV at clkbuf_leaf_88_clk
   opens           0 of 54435 nets open
   cells           43905 cells, buffers and ties aside; 102000 planned
   all             90 % (at least 85), 27 of 30 caught
   control         85 % (at least 70), 17 of 20 caught

Coverage reached 99.6% of lines and 97.5% of branches over the twelve runs,
with no exclusion. DRC found no violation on the 65 windows that the deck ran
on, and 30,972 markers in 13 rules that stock blocks break too, which it does
not judge. The clock tree's mean arrival at SS is 241.9 ps with 19.3 ps of
skew by sign-off's own count. Power on the workload is 51.4 mW at TT, of which
30.9 mW are the SRAM macros' figures.

The six mutants that survive are the ones argued in the verification
document. A seventh, a wrong buffer select for the context recorded at a
detection start, survived a draw over the seventeen separate runs before they
were joined, and a second held write in ``st_race`` now catches it.
