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
                 available                                    specification (2,264 cycles at TAPS 3)       adaptation and refresh on)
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

Release 1.1 change
==================

The change that lets a store write during a fold cancel that fold's refresh
was reviewed in the same way, from the changed sections of the specification
and the patch alone, with cases worked cycle by cycle. Cycle ``L`` is the cycle
in which the last bit of codeword ``n`` is on ``det_*``.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
E1     High      The refresh from codeword ``n-1`` still      None needed: that refresh starts at most 82  RTL assertions on the refresh cycle
                 running when the fold of ``n`` starts, in    cycles after detection of ``n`` starts,      count (under 3,500) and on the
                 another context: the pending count is 2, so  takes at most 3,500 cycles, and the fold of  refresh record at every fold, in
                 a write during the fold would not be         ``n`` starts more than 4,096 cycles after    every run of both benches
                 remembered and the refresh from ``n`` would  that start. The specification now states
                 overwrite it                                 this
E2     Medium    The same overlap at the cycle the fold is    As E1; the case is unreachable, and the      As E1
                 done, present in 1.0 too                     record assertion fires if it ever occurs
E3     Medium    An ST write held by the fold while ``n+1``   The specification and the interface now say  ``st_race`` of the 1.1 bench (ST
                 starts detection: the documents said it      that it cancels only if ``n+1`` has not      write during the fold)
                 cancels, the general rule that it waits      started, and otherwise waits
E4     Low       A write in the cycle in which detection of   Stated: that cycle still cancels             ``st_race`` of the 1.1 bench
                 ``n+1`` starts had no stated outcome                                                      (``next_start_write``, PA writes
                                                                                                           in that cycle inside and after
                                                                                                           the fold, and one cycle later)
E5     Low       The row for a write before the fold          The row is bounded to writes after           ``st_race`` of the 1.1 bench (write
                 overlapped the cancel window of ``n-1``,     detection of ``n`` starts; the cycles up to  in cycle ``L+2``)
                 and cycles ``L+1`` and ``L+2`` were not      ``L+2`` are named
                 covered
E6     Low       The 1.0 workaround and the claim that        The cycle in which ``CW_COUNT`` counts the   Interface document; the fold cycles
                 ``CW_COUNT`` shows a codeword only once its  codeword (``L+2``) is stated, and the 1.0    are checked by the 1.1 bench
                 fold has started could not be checked        workaround reads the same in both documents
E7     Low       A PA write that lands during the fold and    Stated: the word keeps its value, since the  ``st_race`` of the 1.1 bench (core
                 then a core reset: whether the word stands   fold writes only ST                          reset with a cancel pending)
                 was not said
E8     Low       "Does not depend on bus timing" against the  The rule now says that the outcome depends   Model unit tests of the release
                 free order of an ST write and a fold         only on the landing order against the fold   switch
                                                              and the next detection, which the model
                                                              takes as an input
=====  ========  ===========================================  ===========================================  ==================================

The cases worked and found correct were a write in the fold's first cycle,
its last cycle and the cycle in which it is done, a write one cycle before the
fold, a write to another context, a fold without refresh, ``REFRESH_EN`` and
``ADAPT_EN`` clear, back-to-back folds of one context, a core reset with a
cancel pending, an ST write during the fold, a write during the fold followed
by the start of ``n+1`` before the fold is done, and two writes in one fold.

Release 2.0 change
==================

The layout changes of release 2.0 (the scan chains stitched again in the clock
trees' order with lock-up latches, delay at the ``pclk`` root, and the smaller
outline) were reviewed from the requirements and the changed sections of the
specification alone.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
D1     Medium    The outline, sized from r08 at 55.73%,       None needed: the routed block in the 2.0     r09, ``check_floorplan.tcl``
                 leaves about 70 um2 before utilization       outline, lock-up latches included, came to   (utilization at most 56%)
                 passes 56%, and r08 was routed in the        55.81%; the floorplan check fails above
                 larger core                                  56%
D2     Medium    The outline changes after RTL freeze, the    The outline is a layout change of a new      so12 (goals), integration notes
                 die bound of 28,985 um2 seemed enforced by   release with the function of 1.1; the        (Placing four copies)
                 nothing, and the stack pitch changes         project's sign-off configuration holds the
                                                              die to 28,985 um2 as a goal under the
                                                              locked 29,788 um2, and the integration
                                                              notes give the new pitch
D3     Medium    Balancing mean arrivals at SS leaves the     Stated: the balance removes most of the      r09, ``scripts/hold_buffer_paths.tcl``
                 derate of the unshared trees and any         difference, and the paths between the
                 difference at FF on the paths between the    domains keep 83 hold buffers in ``shift``;
                 domains in ``shift``                         the specification no longer says they need
                                                              none
D4     Medium    The tester clock reaches ``clk`` and         The integration notes state the allowance:   Integration notes (Scan)
                 ``pclk`` of the chip through different       the block keeps at least 9.5 ps of hold
                 paths, and a skew between the two pins       slack at FF in ``shift`` (so12), so the two
                 adds to every path between the domains       pins may differ by at most that
D5     Low       Padding at the ``pclk`` root has no cap      None needed in the rule: the clock check     ``make check-clock`` on every build
                 against the 350 ps insertion limit           fails any tree over 350 ps; ``pclk`` came
                                                              to 258.8 ps (r09)
D6     Low       Two areas were rounded down (29,728.97 and   Corrected                                    Specification
                 1,404.48 um2)
=====  ========  ===========================================  ===========================================  ==================================

The cases worked and found correct were the outline's rows, sites, margins,
2:1 ratio and track multiples, the column widths in the narrower core, the bus
twins' positions, the APB port budgets with the longer ``pclk`` tree, the
crossings bounded with ``-ignore_clock_latency``, the lock-up latch's phase on
the launching leaf, latches on clock-gated leaves in shift and capture, the
chain ends at the scan ports, and the chain lengths and parities seen by a
tester.

Release 3.0 change
==================

The speed grade of 833 ps and the ``shift`` constraints with the tester clock
allowance were reviewed from the requirements and the changed sections of the
specification alone (pipeline, refresh schedule, clocks, resets, modes and the
speed grade).

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
F1     High      With the clock insertion delay counted in,   None needed in the design: every port        so16 (port budgets, slack), ``make
                 the east output (290 ps left at 833 ps) and  budget counts from the mean arrival of the   bus-hop``
                 the south output (335 ps) fail for a legal   clock at the registers
                 tree of 350 ps                               (``at_mean_arrival``), so insertion
                                                              cancels; the speed grade section now says
                                                              so
F2     High      With ``scan_en`` free in ``shift``, its      Capture between the domains is declared      Specification (Scan shift and the
                 fall gives a capture edge with SE at 0, and  untimed: patterns capture ``clk`` and        tester clock)
                 the paths between the domains that           ``pclk`` in separate cycles and treat a
                 ``shift`` no longer times are then untimed   synchronizer's second stage as unknown
                 in both modes; 100 ps had no stated basis    after the other domain's capture
                                                              (specification and integration notes,
                                                              Scan); the allowance is stated as a
                                                              requirement on the chip's tester clock
F3     High      A reset of one domain reaching the other     None needed: the core reset reaches the APB  so16 (crossings)
                 domain's handshake registers or clock-gate   side through the two-stage synchronizer
                 enables at a random phase                    listed for ``u_core_reset_sync.retime2_q``,
                                                              the APB clock-gate enable is a listed
                                                              qualified crossing, and sign-off's
                                                              crossings check finds no unlisted crossing
F4     Medium    An APB reset during a configuration or       Closed in release 3.1. The configuration     Bench cases of release 3.1
                 memory request changes the held word while   word has no reset. The memory command and    (``eco31``), see below
                 the core may still take it on the            data are reset one ``pclk`` cycle after the
                 synchronized request, so a codeword could    request falls, the core acknowledges only
                 start with a mixed context                   the request whose command it took, and the
                                                              specification gives the outcome of every
                                                              phase (section "Resets during a crossing")
F5     Low       The fold window from ``L+3`` to ``L+47``     The count is no longer given; the pipeline   Specification, ``workload``
                 was called 44 cycles, and the last row of    table's last row names the cycle in which    (``soft_latency_cycles``)
                 the pipeline table was read as a register    the ports carry the output, as the
                 load                                         testbench measures it (34)
=====  ========  ===========================================  ===========================================  ==================================

The cases worked and found correct were the budgets left at 833 and 941 ps,
the real hop between two copies against the north and south budgets, the rate
of four copies, the refresh counts for each ``TAPS`` against the window at full
rate, the survivor ages and the flush against the next codeword, the reset
assertion and release edges, the crossing bound against a two-stage
synchronizer, the lock-up latch's phase, the synchronizers' first stages in
shift, and the SRAM sizes.

Release 3.1 change
==================

The handling of a reset of one domain alone during the configuration and
memory handshakes was reviewed from the requirements, the changed sections of
the specification and the interface, and the RTL patch with the handshake
modules it applies to. The cases were worked cycle by cycle and run in a
simulation of the APB side and the core's control with their synchronizers.
G1 and G8 were found before and after that review, by analysis and by the
3.1 testbench.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
G1     Medium    A second APB reset while the first           The command and data registers are reset     ``reset_apb`` of 3.1, second
                 ``MEM_CMD`` after an earlier one waits       one ``pclk`` cycle after their request       reset while the request waits
                 behind a command from before it: the reset   falls, which the core sees within that       (either outcome, never a mixed
                 clears the command and data at the edge at   cycle (relation 1 of the specification)      word)
                 which it drops the request, and the core
                 can take the request during its
                 synchronizer's lag, with a word that is
                 changing
G2     High      A core reset after the APB side has seen     The core keeps an acknowledge that is up     ``reset_core`` of 3.1,
                 the core's acknowledge: the reset clears     through its reset until the request falls,   acknowledge up under a core
                 the acknowledge, the request is then stale   so no stale answer follows a done command    reset
                 and the error flag changes while the APB     and the response stays still
                 side samples it, so the transfer can end
                 with an error, or without one and with
                 part of the read data
G3     Medium    A second APB reset while the request of      Text: the outcome is free, and a command     ``reset_apb`` of 3.1
                 G1 waits: the core takes it if the earlier   that is made is made whole
                 command ends while it still sees the
                 request, so "its access is not made" was
                 wrong
G4     Medium    A core reset of a few nanoseconds near the   Text: under a core reset the access may be   ``reset_core`` of 3.1, started and
                 start of a ``MEM_CMD`` write: the transfer   made; the stale window is the reset and two  raised phases
                 ends with ``apb_pslverr`` while its request  cycles; ``rst_n`` low for one ``pclk``
                 reaches the core after the stale window and  period is always seen at ``CORE_RESET``
                 the write lands
G5     Medium    The request of G4 made a later read wait     None needed: a core reset abandons the       ``reset_core`` of 3.1, a write
                 640 ``pclk`` cycles behind a refresh lock    refresh and clears its lock, so the request  behind a refresh lock under a
                 against its bound of 40                      is granted at once; the case drove the lock  core reset
                                                              from outside the core. The specification
                                                              states it
G6     Medium    An APB reset while a master that is not      Stated as an integration rule: an APB reset  None: the testbench resets its
                 reset holds a ``MEM_CMD`` write in its       is applied between transfers or to the       master with the APB side
                 access phase: after release the write runs   master as well. The specification gives the
                 again with ``DATA0`` to ``DATA3`` at 0       outcome when the rule is broken
G7     Low       A reset pin that changes within an edge's    Text: assertion at the second or third       Specification
                 setup or recovery window takes one edge      edge, release at the fourth or fifth
                 more
G8     Medium    The first ``MEM_CMD`` after an APB reset     The assertion checks the count only while    ``reset_apb`` of 3.1
                 that waits for an earlier command fails the  an access is open
                 RTL's wait bound assertion, which holds the
                 count of the cycle after the access ends to
                 the plain bound
=====  ========  ===========================================  ===========================================  ==================================

The cases worked and found correct were every phase of an APB reset with the
acknowledge held to its own request, the one-cycle delay of the command reset
against the core's latest take, relation 1 at 833 and 941 ps (at least 0.3 ns
to spare), relation 2 (the gap between a dropped request and the next is at
least three ``pclk`` cycles in the RTL), the configuration crossing under both
resets, the first access after each reset, and the wait bounds of 659, 699
and 1,358 ``pclk`` cycles and the 3.0 software rule. The store arbiters, the
top level and scan were not part of this review.

Release 4.0 change
==================

The spare cells, the decap, the utilization count and the outline of release
4.0 were reviewed from the requirements and those sections of the
specification alone, with the cell and wire figures that they quote. Each row
gives the failing case as worked and what followed.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
H1     High      The quiet logic was counted twice: the       The quiet cells count only what exceeds      Specification, Decoupling
                 capacitance of a quiet ``INVx2`` (0.66 fF)   half of their input pin (0.7 fF/um2), and    capacitance; ``make
                 is mostly the gate of its input pin, which   input pins count at half, the gate of the    intrinsic-capacitance``
                 the net load already held, so 89 pF of       device that is on; 98 pF present, not 232
                 quiet cells was about 77 pF too many, and
                 pins counted at their whole capacitance
H2     High      The SRAMs draw 13 mW from the same rails,    Stated as an assumption: each macro          Specification; not tested, since
                 which adds 158 pF to the need at the plan's  decouples its own accesses, because the      the macros have no such view
                 rule, and glitches and the codeword          views give neither its charge nor its array
                 boundary's peak were left out                capacitance; the need is the workload's
                                                              average cycle
H3     High      Decap shared out by power across tiles       The need (279 pF) exceeds what the rows      r17 ``reports/decap.summary``
                 while the capacitance present was            hold, so every gap takes decap up to its
                 subtracted over the whole block leaves busy  reserve, the most powerful tiles first, and
                 tiles short and quiet tiles with a surplus   no tile keeps a surplus
H4     Medium    A fix of the 1.1 size needs the second-      Stated with its cost: up to 52 um and 58 ps  Floorplan check, distance to the
                 nearest cluster, a pitch beyond the reach:   in r17; such a fix needs that slack or is    second cluster (r17)
                 up to 74 um and 92 ps at SS in the north     split in two
                 band by the division rule
H5     Medium    "Every input tied low" taken for a spare     Text: the gate inputs and D are tied, SE is  Floorplan check (D tied, SE
                 flip-flop's SE loads D in shift and breaks   on ``scan_en`` and SI and QN are in the      connected); ``make scan-sim``
                 every chain                                  chain                                        through the routed chains
H6     Medium    The utilization text counted decaps "like    Text: decaps count like fillers; sign-off's  ``signoff`` placement check;
                 taps", and taps are counted; at 65% with     placement check and the floorplan check      floorplan check
                 decaps the limit would fail                  leave them out and report them beside it
H7     Medium    The 7% droop left nothing for the chip's     The 10% to the SS corner is split 3% static  Specification
                 regulation and package; at SS the            drop, 2% chip, 5% the block's droop; the
                 capacitance falls by 13%                     SS case is stated
H8     Medium    A netlist without the decaps fails layout    A second hand-off netlist, ``ddnp_lvs.v``,   ``make views``
                 versus schematic at the chip, since they     keeps decaps and taps
                 hold transistors
H9     Medium    The requirements ask that every cell serve   Kept: release 4.0 asks for spares for a      Specification, Spare cells
                 the function; 465 spares do not              later fix in metal, which is their
                                                              function; they are listed by name
H10    Low       Flip-flops have QN alone, so each change     Remapped with an inverter on QN: three       Specification, Spare cells
                 needs one more inverter, and a fix with a    inverters and a tie-high cell in every
                 constant 1 had no source                     cluster
H11    Low       The floorplan's room for repair predates     Text updated with the area left after the    Floorplan check, r17
                 the spares                                   spares; post-route repair added 2 buffers
                                                              in r16
H12    Low       The PA interface lies in the front end,      Text: it shares the front end's reach of 38  Specification
                 whose reach is 38 um, not the 25 um of the   um, along that region's west edge
                 SRAM interfaces
H13    Low       Each tie cell drives 34 pins on a net that   None needed: no limit is broken              ``signoff`` electrical (r15)
                 no repair may buffer
=====  ========  ===========================================  ===========================================  ==================================

Worked and found correct were the hand mappings of both changes, the
cluster mix, the division rule and its cluster counts at the regions' widths,
the wire cost model, the outline arithmetic, the decap cell table, and the
arithmetic of the decap chain. The hold buffers that a fix may need beyond two
a cluster were not worked, since no FF figures were given.

Release 4.1 change
==================

The outcome of an access phase held through an APB reset, its hand mapping
onto the spares, the ECO stage and the layers it may change were reviewed from
the requirements and those sections alone, on the first mapping, which read
the synchronizer's first stage. The rows give the failing case as worked and
the fix taken into the second mapping and the documents.

=====  ========  ===========================================  ===========================================  ==================================
ID     Severity  Failing case                                 Fix                                          Covered by
=====  ========  ===========================================  ===========================================  ==================================
K1     High      A ``presetn`` pulse shorter than two         The interface now requires ``presetn`` low   Not covered: no case drives a
                 ``pclk`` periods asserts the domain's reset  for at least two ``pclk`` periods, the       shorter pulse, which the interface
                 after the pin rises, so a ``MEM_CMD`` write  length that relation 2 of the specification  excludes
                 whose setup phase keeps its mark at the      already assumed, so the domain's reset
                 first edge after the pin rises is made       clears the registers before the pin rises
                 again after the reset with ``DATA0`` to
                 ``DATA3`` at 0
K2     Medium    A ``MEM_CMD`` write whose request was        Interface: the command is still made and     ``+test=reset_apb``, held case
                 raised before the reset is made (relation    its access phase ends with ``apb_pslverr``,  with the request raised at the
                 1), and its held access phase then ends      and software writes ``DATA0`` to ``DATA3``   reset
                 with ``apb_pslverr``. Software that repeats  again before it repeats a failed
                 it writes zeros                              ``MEM_CMD`` write
K3     Low       A setup phase at the first edge after        Interface: the mark is cleared from the      ``+test=reset_apb``, held cases
                 ``presetn`` falls keeps its mark for one     second edge after the setup phase or the     with the fall 0.5 ns and 2.0 ns
                 more edge and can start its transfer before  first after the fall, whichever is later,    before the setup edge
                 the domain's reset, against the text that    and the transfer meets the rows of the
                 called it not seen                           phase table
K4     Medium    ``nets_rerouted`` allowed half again the     The goal is the mapping's 24 nets and two    Sign-off goal ``nets_rerouted``;
                 mapping's nets, so nets of the bus between   more, and the run record compares the wires  e03 net comparison; ``make bus-
                 stacked copies could move unnoticed          of every net with 4.0                        hop``
K5     Medium    The ten masks came from one run's            Derived in the specification from the 4.0    ``make eco41-masks`` and its
                 comparison rather than from the mapping      layers of the three cut nets, with the       fault; sign-off ``frozen``
                                                              layer bound that was tried; ``make
                                                              eco41-masks`` fails on any other layer
K6     Medium    A misspelt 4.0 net name in the mapping       The mapping lists its new nets, and the      ``flow/eco41.tcl``; ``make
                 became a new empty net and left a spare      stage stops on any other name that 4.0       equivalence-final``
                 input undriven                               lacks or on a listed name that 4.0 has
K7     Low       The stage left ``dont_touch`` off the tie    The stage puts the mark back on every net    Sign-off goals ``cells_added`` and
                 nets and the joined nets, so the post-route  that had it and on the used spares           ``cells_resized`` (0); the repair
                 repair could buffer or resize them                                                        stage's summary
K8     Low       The spares took ``apb_psel`` on the port     ``apb_psel`` reaches the new logic through   Sign-off ``electrical`` (port
                 net with no buffer, and the path from        a spare buffer, and a second spare buffer    buffers) and ``slack`` at FF
                 ``apb_psel`` to the new flip-flop had no     holds the path to ``setup_last`` (4.1 ps
                 hold delay                                   short at FF without it)
K9     Low       The first mapping read the synchronizer's    The mark reads the second stage, with        Sign-off ``crossings``;
                 first stage, which then fed logic besides    ``setup_last`` keeping it at the edge after  ``+test=reset_apb``,
                 the second stage and could go metastable as  its setup phase                              ``+test=reset_core``
                 ``presetn`` fell
K10    Low       ``DATA`` writes before a reset and their     None needed in hardware: the erratum covers  Not covered (text only)
                 ``MEM_CMD`` after it still write zeros with  an access phase held through a reset, and
                 OKAY, since the setup phase of that          after a reset every APB register holds its
                 ``MEM_CMD`` is seen                          reset value, as the interface states
=====  ========  ===========================================  ===========================================  ==================================

Worked and found correct were the mapping against the patch gate by gate, the
counts of gates, nets and spares left, an access phase held through a reset of
two or more edges for reads, writes, registers and ``MEM_CMD`` to ST and PA
(including one waiting for its grant), a setup phase at the first edge after a
long reset, the mark's power-up without reset, and the flip-flop's chain place
and leaf. A cycle model of the synchronizer, the mark and one ``MEM_CMD``
was run for K1. Not reviewed were the testbench patch, the fault scripts, the
flow settings and hooks, and the 4.0 netlist, whose facts were taken as given.
