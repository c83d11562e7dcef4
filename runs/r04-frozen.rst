================================================
r04: the frozen outline, routed, with own checks
================================================

The flow ran from synthesis to GDS on commit 28d0117 (``make gds`` on 8
threads), with the outline frozen from r03: core 235.44 x 117.72 um, die
244.08 x 122.04 um. The RTL is that of r03. Sign-off runs so02 and so03 took
this build. Commit 7d9aeae changed only assertions and comments in the RTL;
its synthesized netlist is byte for byte the same, so every later stage was
kept, and ``make own-checks`` ran on that build.

.. image:: r04-routed.png

=============================  ===============  ===============
Figure                         r03              r04
=============================  ===============  ===============
core, um                       248.4 x 124.2    235.44 x 117.72
cells, routed                  50,595           51,116
standard cells with taps, um2  8,311.2          8,392.3
utilization                    49.70%           55.62%
SLVT share                     9.8%             8.9%
func setup WNS at SS           +40.6 ps         +50.0 ps
hold WNS at FF                 +3.3 ps          +4.0 ps
router violations              0                0
=============================  ===============  ===============

The denser core cost no timing: the flow's own WNS rose by 9.4 ps, and
sign-off's is +60.0 ps. Own checks on the routed block:

.. code-block:: text

   PASS utilization (55.62%)
   PASS slvt share (4549 of 51116 cells, 8.9%)
   PASS scan chains (lengths 1538, 1538, 1538, 1538, 1538, 1538, 1536, 215)
   scan shift passed: 8 chains, longest 1538 flops
   reset passed: no output unknown in 1593 clk and 300 pclk cycles after release
   PASS clk tree (10783 pins, 6 of them SRAM, insertion 268.9 ps, skew 37.4 ps)
   PASS pclk tree (222 pins, 0 of them SRAM, insertion 165.0 ps, skew 6.3 ps)
   PASS views SS: 46 groups, 676 times, worst 6.27 ps
   PASS views TT: 46 groups, 676 times, worst 5.99 ps
   PASS views FF: 46 groups, 676 times, worst 5.21 ps
   PASS abutment: every bus_out pin of u_upper touches its bus_in twin of u_lower, zero opens
   PASS abutment gds: the metal of every bus_out pin of u_upper runs into its bus_in twin of u_lower, zero opens

Each check also failed once on its planted fault in the same run (an overfull
core, an SLVT-heavy netlist, swapped, short and cut chains and a flop left out,
a missing reset, an SRAM clocked from the root, a slow arc in the SS model,
and a bus pin shifted by one track). With the APB address registered (v01),
the SS model now agrees with the block within 6.27 ps, so the pending item on
it is closed.

The clock figures are the project's own count at SS on extracted wires, over
every register and SRAM clock pin. Sign-off counts 241.9 ps of mean arrival
and 19.3 ps of skew over the registers.
