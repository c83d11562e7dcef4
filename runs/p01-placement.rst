=================================
p01: first placement of the RTL
=================================

The flow ran from synthesis to detailed placement on the full RTL at four
taps, with scan flip-flops swapped in and eight chains stitched, at SS with 5%
OCV, 28 ps of setup uncertainty and estimated wire parasitics.

On the first outline of 234.4 x 117.2 um the floorplan check failed on
utilization:

.. code-block:: text

   FAIL utilization: 58.3% placed, target 56.0%

The synthesized standard-cell area is 7,600 um2 against the 6,500 um2 of the
plan, so the core was grown to 4,600 sites by 460 rows, 248.4 x 124.2 um
(30,851 um2), still twice as wide as tall with its margins. Utilization is
then 52.0% at placement, which leaves about four points for the clock tree
and hold repair before the routed figure reaches 56%. The outline is fixed at
RTL freeze from the routed area.

Before timing repair at placement the worst path missed by 120.6 ps, with
-59.8 ns over 1,474 endpoints, mostly the adaptation's accumulator select and
the fold's alignment adder. After repair:

.. code-block:: text

   cells 52765
   slvt_pct 13.5
   utilization_pct 51.98
   wns_ps 45.6
   tns_ps 0.0

The worst path is now the fold's exponent search, from ``u_fold.u_word1.sum``
to ``u_fold.u_word1.longest`` (838.5 ps against 884.2 ps required). Hold was
not repaired at this stage and the clock is ideal, so neither hold nor clock
skew was judged. The figures rest on the typical-only SRAM model and are
estimates.

The layout picture shows the logic gathered in the middle of the core at the
placement density of 0.62, with the APB strip, the capture channel and the
statistics channel sparsely used.
