=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three passes: ordinary operation, limits and mode changes, and
budgets. Each finding below gives its failing case, the fix taken into the
specification, and the testbench run (``+test=NAME``) or flow step that covers
it.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
R1     High      Back-to-back codewords of two contexts: the  Adaptation accumulates raw moments and uses  ``contexts`` (back to back) and
                 means switched at the branch-metric stage    no parameter; the refresh engine subtracts   ``contexts_gaps`` (same traffic with
                 while the adaptation still formed            the branch means' products; two shadow       gaps), both against the model
                 deviations for the previous codeword, so     banks selected by a bank bit that travels
                 statistics depended on bus timing            with each sample
R2     High      Two codewords for one copy in a row: the     The shadow load waits for its bank and for   ``same_copy``
                 second shadow load overwrote parameters in   the refresh from fold n-2; the refresh from
                 use and read PA before the refresh of fold   fold n-1 starts only after codeword n has
                 n-2 had finished                             started
R3     High      Configuration written while ``rst_n`` was    The APB side resends the whole ``CTRL``      ``reset_core``, ``reset_apb``
                 held was lost; after ``presetn`` alone a     whenever either domain leaves reset;
                 read-modify-write pushed reset values        ``apb_pready`` low until the APB reset
                                                              synchronizer releases; ``CFG_SYNC``
R4     High      A worst-case codeword needs about 31 bits    Block floating point ST words with widths    ``extremes`` (second part)
                 a field after forgetting, more than a fixed  per ``TAPS``; the fold aligns, forgets,
                 ST field holds                               adds and renormalizes
R5     High      Clock gates with a write-decode enable kept  Every gate's enable is forced on while its   four-state reset simulation, and
                 the synchronous reset from gated registers   domain's synchronized reset is asserted      ``reset_core``, ``reset_apb``
R6     High      A branch metric saturated at 1,023 lets two  Branch metrics saturate at 511, so the       ``extremes``
                 candidates differ by 4,092, which a 12-bit   largest difference is 2,044
                 modulo compare reads as -4
R7     Medium    A fold's read-modify-write of ST with an     The fold holds ST from its first read to     ``st_race``
                 APB write in between lost the APB data       its last write; APB writes whole staged
                                                              words
R8     High      A refresh with a bit-serial divider took     One shared radix-4 divide and square-root    refresh budget assertion in the
                 3,000 to 5,000 cycles, beyond the 4,000      unit; schedule derived in the                RTL, ``workload`` (throughput with
                 available                                    specification (2,448 cycles at TAPS 3)       adaptation and refresh on)
R9     High      Utilization taken on synthesized area reads  Utilization is measured on the routed block  floorplan check on the placed
                 62 to 67% once routed                        (cells with taps and macros over the core)   database, routed check later
R10    Medium    Survivor depth 16 with a window of 8 left    ``D`` = 14, ``U`` = 8: 34 cycles from read   ``workload`` (``soft_latency_cycles``)
                 no slack to the 35-cycle latency             to LLR                                       and the RTL latency assertion
R11    Low       The crossing bound of 0.941 ns was not held  ``max_delay_ns = 0.941`` in the limits       ``signoff run --early`` in CI
                 by the limits
R12    Low       Rows under 14 um beside macros can be left   APB strip of at least 14 um, capture         placement check of
                 without taps                                 channel of at least 18 um, taps in every     ``signoff run --early`` and the
                                                              row segment                                  floorplan check in CI
=====  ========  ===========================================  ===========================================  ==================================

A second review of the plan, again from the requirements and the plan alone,
worked five cases through the design as built. Four held and are listed below.
The fifth, a capture truncated after its shadow load, did not: a held refresh
is released by the start of detection, which a truncated capture never
reaches, and the replacement codeword gets a load of its own. The run
The second part of the run ``framing`` shows it.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
R13    High      A quiet branch at level 100 with a noise     The adaptation accumulates deviations from   ``quiet`` against the model, and
                 variance of 16 stores second moments near    fixed reference levels of the branch, and    the model's precision test against
                 10,000 per sample. One ST0 mantissa step at  the refresh adds the levels back into the    floating point
                 TAPS 4 is then worth about 8 units of        filtered means. The branch counts were
                 variance, so the covariance came out wrong   already plain integers. At TAPS 4 the
                 or negative                                  oldest taps still left the newest sample a
                                                              few bits, so the block uses TAPS 3
R14    High      ``rst_n`` falling near a clock edge reached  Two plain flip-flops follow each reset       ``reset_core`` (second part) at the
                 the synchronous resets and clock-gate        synchronizer and drive every synchronous     ports, and the four-state reset
                 enables unclocked, so an SRAM write could    reset and forced gate enable                 simulation
                 take a reset address with a live enable
R15    Medium    A pattern whose window carries no noise      A pivot below 16 leaves the pattern's PA     ``quiet`` (second part), and the
                 gave a zero Cholesky pivot, and the clamp    words unchanged, as a branch count below 4   minimum-pivot tests
                 wrote meaningless coefficients over good     already did
                 defaults
R16    High      A refresh held on an idle bus ran after      An APB write to the context between its      ``st_race`` (second part)
                 software had rewritten that context's PA,    fold and the next detection start cancels
                 and replaced the new words with ones from    the refresh; a later write waits for the
                 the old statistics                           refresh to end
=====  ========  ===========================================  ===========================================  ==================================
