==================================================
r03: three taps, and the outline frozen from it
==================================================

The flow ran from synthesis to GDS on commit 489dcf8 (``make gds`` on 8
threads, core 248.4 x 124.2 um). Its RTL carries the last changes before
freeze: deviations from branch reference levels in the statistics, a minimum
Cholesky pivot, the refresh cancel by APB writes, the reset retiming behind
each synchronizer, the registered APB address, and ``TAPS`` = 3.

Three taps instead of four
--------------------------

With the reference levels in place, the model's quiet-channel test (32
codewords of noise variance 16 on a peak of 100, every pivot within 10% of
floating point) still missed at four taps:

.. code-block:: text

   taps 4: 13 pivots outside 10%; pattern 4, last pivot 2.82 against 16.28
   taps 3: every pivot within 2%

At four taps the two oldest window samples carry the signal of bits older than
the branch, about 150 times the noise of the newest sample. ST0's shared
exponent then leaves the newest sample's moment a few of its 12 bits, and
rounding under 1/16 forgetting holds such a field anywhere within 8 steps of
its true value. At three taps the fields have 20 bits. Four taps had been
chosen only to come nearest 51,000 cells, so the block returns to the planned
three.

Results
-------

=============================  ============  ============
Figure                         r02, 4 taps   r03, 3 taps
=============================  ============  ============
cells, synthesis               49,369        43,977
cells, routed                  57,888        50,595
standard cells with taps, um2  9,650         8,311.2
utilization                    54.0%         49.70%
SLVT share                     8.7%          9.8%
func setup WNS at SS           +33.9 ps      +40.6 ps
hold WNS at FF                 +7.8 ps       +3.3 ps
shift setup WNS at SS          +590.6 ps     +649.9 ps
router violations              0             0
=============================  ============  ============

.. code-block:: text

   cell_area_um2 8311.2
   macro_area_um2 7022.4
   core_area_um2 30851.3
   utilization_pct 49.70
   setup_wns_ps_func_SS 40.6
   hold_wns_ps_func_FF 3.3

The outline for 56% follows from these areas: (8,311.2 + 7,022.4) / 0.56 =
27,381 um2, a 2:1 core of 234.0 x 117.0 um, rounded up to 436 rows and 4,360
sites. The frozen core is 235.44 x 117.72 um and the die 244.08 x 122.04 um
(29,787.5 um2). Sign-off was not run on r03; its build was replaced by the run
on the frozen outline.
