==================================
s01: first synthesis and TAPS size
==================================

The whole RTL was synthesized at the slow corner (SS, LVT and SLVT libraries)
against the functional constraints at 941 ps, once with ``TAPS`` = 3 as planned
and once with ``TAPS`` = 4, with every register kept and the top-level units kept
apart so that each can be counted. Both runs used the RTL of the first full
pass, whose fold still floored its mantissas.

=========================  ==========  ==========  =======
Unit                       TAPS = 3    TAPS = 4    Plan
=========================  ==========  ==========  =======
detect (filters to SOVA)   13,339      15,277      23,000
shadow registers           2,009       2,329       5,000
adaptation accumulators    6,698       9,696       10,000
fold                       7,357       8,233       (with adaptation)
refresh engine             9,326       10,432      5,000
capture, read, bus stage   913         947         3,000
APB, core control          1,877       1,838       5,000
store arbiters             387         393         (with APB)
top-level glue             35          39
**total**                  **41,941**  **49,184**  51,000
registers                  9,912       11,921      8,000
standard-cell area (um2)   6,157       7,331       6,500
=========================  ==========  ==========  =======

The flat runs without kept units gave 41,915 and 49,606 cells. ``TAPS`` = 4 comes
nearest the planned 51,000 cells, so the design is sized at four taps.

The refresh engine is about twice its planned size, mostly its program
sequencer and the 32-bit operand registers, while the detection datapath is
about two thirds of its plan. At four taps the standard-cell area is 13% over
the plan, so at 56% with about 30% growth for scan, tree and repair the core
needs about 29,600 um2 instead of 27,500.

At four taps the closed-loop adaptation of the reference model diverged,
because the floor in the fold built a standing bias in the window sums of about
eight units of the exponent. The fold now rounds to nearest, as the
specification states.
