======================================
c01: clock trees and the SRAM clocks
======================================

The clock trees were built on the placed block by ``make cts``
(``flow/cts.tcl``) with the LVT buffers BUFx4 to BUFx24, a skew bound of
50 ps, and clock wire estimated on M5 and M6. A first trial of the tree, with
the same options on an earlier netlist, left the six SRAM clock pins on the
clock net to see how the tree builder treats them.

The tree builder gave each SRAM a leaf buffer of its own at the depth of the
register leaves, and built no separate macro tree. It reported register
latencies of 244.0 to 283.1 ps at SS on estimated wires, and the arrivals at
the SRAM pins were (early:late, in ps):

.. code-block:: text

   u_sb0.u_ram (clk ^) r 222.7:256.4 f ---:---
   u_st1.u_ram (clk ^) r 221.6:257.7 f ---:---

The late arrivals at the six SRAM pins lie between 256 and 258 ps, inside the
registers' window. The pins therefore stay on the net, and
``scripts/check_clock.tcl`` counts them with every register in the insertion
delay and the skew. The SRAM pins are among the earliest sinks, because each
leaf buffer drives a single 25 fF pin, but they stay within the skew target.

The check was seen failing (``make check-clock-fault``) on a copy of the tree
in which SB0 takes its clock from the net behind the root buffer, as a
separate macro tree would clock it:

.. code-block:: text

   FAIL clk tree: insertion 364.3 ps over 350 ps at u_detect.u_sova.survivor_reliability[564]$_DFF_P_/CLK;
   skew 273.3 ps over 80 ps, from u_sb0.u_ram/clk at 91.0 ps to ...

After the tree, ``cts.tcl`` sets ``::clock_tree_built``, reads both SDCs again
so that the port budgets count from the tree's mean arrival, repairs setup and
hold, and legalizes. Ports that meet logic without a buffer get one here (see
r02).

Hold repair at the margin of 10 ps added 5,071 buffers at the tree and 1,077
more on the global routes. Of the 5,704 chains of hold buffers in the final
block, 5,192 end on a scan input (SI), where a flop's QN drives the next flop
of its chain directly. These paths are timed in both modes, and they are real
in shift. In run D of r02 the 6,139 hold buffers take 505 um2, 1.6 points of
utilization, which the routed figure of 54.0% still allows.

``scan_en`` reaches all 12,956 scan and clock-gate enables through a tree of
281 repeaters in 17 levels with at most 66 loads a net, built by the repairs
for slew. It is held by case analysis in both modes, so its delay is not
timed. Its slews were judged by sign-off's electrical check (r02).

Figures of the final run of ``make cts``, at SS with 5% OCV on estimated wires
(late arrivals, derate included):

==============================  ============  ============
Figure                          clk           pclk
==============================  ============  ============
sinks (registers and SRAMs)     12,753        209
SRAM clock pins                 6             0
insertion delay (ps)            309.5         201.6
skew (ps)                       40.0          3.7
earliest pin                    u_pa1.u_ram   a data register
==============================  ============  ============

The same tree measured 281.7 ps of insertion delay and 40.8 ps of skew on the
extracted wires of the routed block (r02). The figures rest on the
typical-only SRAM model and are estimates.
