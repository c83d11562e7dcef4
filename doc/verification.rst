============
Verification
============

The block is verified against a bit-exact reference model (``model/``), which
implements the specification without cycle timing. ``tests/gen_cases.py`` turns
each scenario into bus, APB and reset commands and the model's expected
outputs, and the self-checking testbench (``tb/ddnp_tb.sv``) drives the design
with them. The testbench compares every detected bit and LLR in order, the
pass-through bus in every cycle, every APB read and its wait states and
errors, the counters and the final contents of the statistics and parameter
stores. Where the interface fixes the timing, it also checks the cycle of the
first bit of each codeword.

Where the interface leaves the order of two requests free, the generator runs
the model once for each order, and the testbench accepts exactly those two
results. This holds for a memory read and for the detected output of a
codeword, whose bits and LLRs must follow one of the two outputs from the
first bit to the last. The log names the outcome that occurred.

A ``MEM_CMD`` transfer may wait 40 ``pclk`` cycles. A write that a run marks as
meeting a running refresh of its context may wait 3,500 ``clk`` cycles more
(584 ``pclk`` cycles at 833 ps, 659 at 941 ps), and no other transfer may.

The testbench counts the rising edges of each clock after its reset pin falls
and after it rises, and checks the outputs against them in every run. The
checks look only at ports, so they hold on a netlist as well.

==========================================  =====================================
Output after a rising edge                  Required
==========================================  =====================================
``det_valid``, first ``clk`` edge after     unchanged inside a codeword
``rst_n`` falls
``det_valid``, second edge                  either, the core's reset is asserted
``det_valid``, third edge up to the fourth  low
after ``rst_n`` rises
``apb_pready``, between the fall of         unchanged
``presetn`` and the first ``pclk`` edge
``apb_pready``, second edge up to the       low
third after ``presetn`` rises
==========================================  =====================================

``det_valid`` comes from a register, so it takes the core's reset one edge
after the reset is asserted. ``apb_pready`` is gated by the APB side's reset.

Testbench runs
==============

==================  ==========================================================================
Run                 Scenario
==================  ==========================================================================
``workload``        Four-slot round-robin bus, six back-to-back codewords for this copy with
                    adaptation and refresh on; prints the throughput, latency and
                    pass-through figures and checks the refresh cycle count
``reset_core``      ``rst_n`` alone near the end of a codeword, ``CTRL`` written during the
                    reset, a first word and a ``MEM_CMD`` in the first cycle after release.
                    Then ``rst_n`` falls during detection at eight points of a ``clk`` cycle,
                    and ``presetn`` at eight points of the last cycle of a register read,
                    with points within 10 ps on both sides of the edges; the read must end
                    normally, and the next one is held across the reset
``reset_apb``       ``presetn`` alone for 20 ``pclk`` cycles with no write, a transfer in the
                    first cycle after release, return to the reset configuration
``config``          ``CFG_SYNC``, ``CTRL`` written during a capture and twice before it is
                    applied, slot and context changes
``framing``         Framing errors, truncation and drops, with their counters. Then a capture
                    of the context whose refresh is held, cut after 601 words and its shadow
                    load; the replacement is detected with the older parameters, no refresh
                    runs during its capture, and the counters show the cut
``contexts``        Back-to-back codewords of different contexts with adaptation and refresh
``contexts_gaps``   The same traffic with gaps, and the same expected outputs
``same_copy``       Two and three codewords in a row for one copy, and over 8,192 drops.
                    Then ``TRUNC_COUNT``, ``DROP_COUNT`` and ``FRAME_COUNT`` past 65,536,
                    each read just below the wrap and again after it
``extremes``        A codeword that reaches the full candidate spread of 2,044, and a silent
                    codeword into a context with ten-bit statistics fields. Then constant
                    extreme samples folded into one context, and out-of-range statistics
``st_race``         APB writes and reads of ST timed against folds of the same context; either
                    outcome that the interface allows is accepted. Then APB writes to the PA
                    words, and to the PA and ST words, of a context after its fold on a bus
                    idle for over 10,000 cycles, which cancel the held refresh, and writes
                    once the next codeword has started detection, which wait for that
                    refresh and land after it; PA read back after each part. Last, an
                    ``ACTIVITY`` read that finds a fold running, a PA write during a fold
                    on an idle bus, which reaches the next codeword and is then
                    overwritten by the refresh, and one during a fold with the next
                    codeword detecting, which waits for the refresh
``xcheck``          Register map, ``MEM_CMD`` errors, a core reset during a ``MEM_CMD``, the
                    staging registers after writes on an idle bus, and no unknown output.
                    Then six codewords, each with a write to a PA word of its context,
                    and each 4 cycles later against its write than the one before, so
                    that the write moves across the shadow load; either output is
                    accepted
``quiet``           Five codewords of a channel with a noise sigma of 3 to 4 on a peak of 90,
                    with adaptation and refresh, and the refreshed words read back. Then a
                    constant codeword that leaves branches unvisited and a noise-free one
                    whose pivot falls to 0, both with refresh, then normal codewords; the PA
                    words read back in between equal the defaults
==================  ==========================================================================

The testbench takes twelve runs at most, so seven runs hold a second scenario,
which starts after both resets on a settled block.

The longest run, ``same_copy``, simulates about 254,000 ``clk`` cycles and
takes about 2 s in Verilator 5.046, inside the 10 s that ``design.json`` allows
a run. The sign-off command runs all twelve on the RTL and draws mutants.
The draw of run so04 (build of commit c3dbe78, with the races and wraps above)
catches 27 of 30 mutants over all modules and 17 of 20 in control logic, and
the twelve runs reach 99.6% of the lines and 97.5% of the branches, with no
exclusion.

Resets during a handshake
-------------------------

Release 3.1 changed how the memory handshake meets a reset of one domain
alone (specification, section "Resets during a crossing"). Release 3.1 made
the change as a patch of the RTL and of the testbench applied to copies, and
from release 4.0 the mainline holds both. The runs ``reset_core`` and
``reset_apb`` read ``tests/cases/reset_core`` and ``reset_apb``, which
``tests/gen_cases.py`` writes. Each keeps the 3.0 scenarios
and adds the phases of the handshakes, with an access in the first cycle after
every reset. The testbench patch adds a ``MEM_CMD`` or register write that runs
beside the control sequence, with its request edge placed in the middle of a
``clk`` cycle after a given codeword bit, and a reset pin that falls at a
signed offset in picoseconds from that edge. The APB master is reset with the
APB side and abandons its transfer, as the specification requires.

==================================  ==========================================================
Phase placed                        Checked outcome
==================================  ==========================================================
APB reset, ``MEM_CMD`` started,     the write is not made
request not raised
APB reset, request up               the write lands
APB reset, write behind a refresh   a status read (``CW_COUNT``) and, in a second scenario, a
lock                                read of another ST word in the first cycle after release
                                    return their own data without error; the earlier write
                                    lands (read back)
The same, then a write              both writes land, and ``DATA0`` to ``DATA3`` read 0
APB reset, ST read waiting for its  a read of another word after release returns its own data;
grant in a fold                     twice, with the reset asserted during the wait and at the
                                    request edge
APB reset, acknowledge up or        the earlier write lands; a read's data never reaches
falling                             ``DATA0`` to ``DATA3``
Second APB reset while the first    the command is made whole or not at all; either word is
``MEM_CMD`` after a reset waits     accepted, never a mixture
APB reset, ``CTRL`` request up      the reset configuration follows, ``CFG_SYNC`` and
during a capture, acknowledge up    ``CTRL_APPLIED`` as specified
and falling
Core reset, each memory phase and   ``apb_pslverr`` where the specification gives it, the
a write behind a refresh lock, a    dropped write not made, an acknowledged write made; a
read during a fold                  ``MEM_CMD`` in the first cycle after release refused
Core reset, ``CTRL`` request up,    the value sent again and applied, ``CFG_SYNC``
acknowledge up and falling
==================================  ==========================================================

Two phases are not placed. A read in progress lasts one ``clk`` cycle, and an
APB reset is asserted only at a ``pclk`` edge, which never falls inside that
cycle for a read that is not held. The fall of an acknowledge takes less than
one ``pclk`` period, so the nearest edge is the one at which the request
falls, which the acknowledge-falling scenario uses.

On the 3.0 RTL with the patched testbench, the run ``reset_apb`` fails, for
example ``BENCH FAIL target 1 address 232 reads 00513fa0..., expected
545c10b7...`` (the read during a fold), and the 3.0 wait bound assertion fires.
With that assertion taken out of a scratch copy, so that every step reports,
the status read, the ST read, the write after the reset and the second reset
fail as well. The scenarios of the APB reset without
a grant wait and those of the core reset pass on 3.0, because 3.0 differs only
for a command that waits across an APB reset. The sign-off configuration plants
the new guard stuck off (``mem_owned_off``), which the same run catches. The other
ten runs pass unchanged on the patched RTL.

Transfers held through an APB reset
-----------------------------------

Release 4.1 ends an access phase that a master which is not reset holds
through an APB reset with ``apb_pslverr`` and no effect (interface
description, the APB reset). The change is a patch of the RTL and of the
testbench applied to copies (``make eco41-sources``), and the ECO's sign-off
configuration runs the patched testbench on the patched RTL with the same 12
runs. The testbench patch adds ten directed cases at the end of the
``reset_apb`` run, after its case sequence and before the final checks, with
a master that is not reset and every ``presetn`` rise on a falling ``pclk``
edge, 2.5 ns from the nearest rising edge. Each case checks that
``apb_pready`` is low up to the fifth rising edge after the rise, the ending
and its error, and then the registers and memory words read back.

======================================  ==========================================================
Case                                    Checked outcome
======================================  ==========================================================
``MEM_CMD`` write to ST0, setup phase   ends with ``apb_pslverr`` at the sixth edge after the
with ``presetn`` low                    rise; registers at reset, the word keeps its first value
``MEM_CMD`` write to PA1, reset at the  ends with ``apb_pslverr``; the word holds the staged data,
request edge                            since the request was raised (relation 1)
``DATA2`` write, pin falling 2.0 ns     ends with ``apb_pslverr``; ``DATA2`` reads 0
before the setup edge
``CTRL`` write, pin falling 0.5 ns      ends with ``apb_pslverr``; ``CTRL`` and ``CTRL_APPLIED``
before the setup edge                   read 0
ID read, setup phase inside the reset   ends with ``apb_pslverr`` and returns 0; the next ID read
                                        is normal
``MEM_CMD`` write to ST1 and ``DATA1``  end with ``apb_pslverr``; word and register unchanged
write, setup phase at the last edge
with ``presetn`` low
``MEM_CMD`` write to PA0, ``CTRL``      made without error once the domain's reset ends, with
write and ID read, setup phase at the   their effect read back
first edge after the rise
======================================  ==========================================================

The patch also makes ``register_read`` and ``register_write`` expect
``apb_pslverr`` wherever ``presetn`` was low at a transfer's setup edge. Four
reads of the locked ``reset_core`` cases begin that way and expect the 4.0
outcome, so the locked testbench does not pass unchanged on the patched RTL;
with the patch, all 12 runs pass. On the 4.0 RTL the patched testbench fails
in ``reset_apb`` and ``reset_core`` (run record e03), and the three cases
whose setup phase comes at the first edge after the rise pass there, as they
must. The ECO's sign-off configuration plants the new guard stuck off
(``setup_seen_off``), which both runs catch. A ``presetn`` pulse shorter than
two ``pclk`` periods is not run, since the interface excludes it.

Store writes during a fold
--------------------------

Release 1.1 changed how a store write during a fold meets the refresh from
that fold, and the mainline holds its RTL and testbench. ``st_race`` takes the
cases that ``tests/gen_cases.py`` writes from the model of release 1.1 (``--release
1.0`` writes the 1.0 cases of that run), and holds four scenarios. In the second,
``refresh_cancel``, the PA write during the fold of cw10 now cancels the
refresh, and the read after cw11 expects the written word. The third,
``fold_write_timing``, places writes in given cycles around the fold of a
codeword whose last bit is on ``det_*`` in cycle L. The fourth,
``next_start_write``, places PA writes in the cycle in which the next codeword
starts detection, and one cycle later.

The testbench has a memory write placed in a given cycle after L and a
wait for such a cycle. The APB side raises the request to the core at the
rising ``pclk`` edge that ends the second access cycle of the ``MEM_CMD``
write, and the core makes the access in the ``clk`` cycle that starts at the
third rising ``clk`` edge after it. The testbench puts that ``pclk`` edge in the
middle of the ``clk`` cycle three before the target. It starts the transfer on
a chosen falling ``pclk`` edge and stretches the low half period after it by
less than one ``pclk`` period. It prints the cycle in which it expects the
access, and fails if that is not the target or if the edge lies within 0.2 ns
of a ``clk`` edge. A scratch monitor of the core's store writes, over one
simulation of ``st_race``, saw every write land in its target cycle, and the ST
write in the cycle in which the fold is done. The codewords are numbered within
the scenario.

====  ==========================================  ==========================================
cw    Write                                       Expected
====  ==========================================  ==========================================
0     PA1 of its context at L+2, the cycle        lands, and the refresh overwrites it when
      before the fold                             cw1 starts
1     PA0 at L+3, the first cycle of the fold     lands and cancels the refresh
2     PA1 at L+46, the last cycle of the fold     lands and cancels
3     PA0 at L+47, the cycle in which the fold    lands and cancels
      is done
4     PA1 of another context at L+20              lands, and the refresh of cw4's context
                                                  follows when cw5 starts
5     ST1 placed at L+20                          waits for the fold, lands at L+47 and
                                                  cancels
6     PA1 at L+20, ``REFRESH_EN`` clear           lands and stands
7     PA1 at L+10, cw8 starting at L+20           cancels, although cw8 starts before the
                                                  fold is done
8     PA0 at L+20, cw9 starting at L+48           cancels, and the start of cw9 releases no
                                                  refresh
9     PA1 at L+5, ``rst_n`` falling at L+30       the reset abandons the fold and the cancel;
                                                  after the context is written again, cw10
                                                  and cw11 are detected, folded and refreshed
====  ==========================================  ==========================================

Every codeword is compared bit by bit with the model of release 1.1. The PA
words of the written pattern are read back at bit 3,600 of the next codeword,
when a refresh that was not cancelled has ended, and the ST word right after its
write. For every write to the codeword's own context the generator asserts that
the refresh would change the words read back, so a refresh that should have been
cancelled shows there. cw8 and cw9 are loaded before the write in the fold
before them lands, so those two writes put back the word that PA already holds,
and their cancel shows in the read-back and in the codeword after the next. A
codeword with ``ADAPT_EN`` and ``REFRESH_EN`` both clear has no fold, so a write
after it is a write to an idle context, which the other runs cover, and no case
was added for it.

``next_start_write`` sends four codewords of one context with adaptation and
refresh in a chain, each starting detection a given number of cycles after the
last bit of the one before, and a fifth once the last write has landed. All five
carry the same samples, because the testbench holds at most 32 distinct
expected outputs, so cw0 to cw3, which are detected with the programmed words,
share one.

====  ==========================================  ==========================================
cw    Write                                       Expected
====  ==========================================  ==========================================
0     PA1 at L+20, cw1 starting at L+20, inside   lands and cancels the refresh when the
      the fold                                    fold is done
1     PA0 at L+600, cw2 starting at L+600, after  lands and cancels the held refresh
      the fold
2     PA1 at L+601, cw3 starting at L+600         waits for the refresh, which starts at
                                                  L+601, and lands after it. The refreshed
                                                  words of the other patterns stand
====  ==========================================  ==========================================

The writes of cw0 and cw1 put back the word that the next codeword was loaded
with, as for cw8 and cw9 above, and the generator asserts that the refresh would
change both PA words of the written pattern. Both words are read back at bit
3,600 of the next codeword, so a write that waited and landed after the refresh
fails there too. The write of cw2 carries a new word, and every PA word of the
context is read back once it has landed. cw2 and cw3 are detected with the
programmed words, and cw4 with the refreshed words and the new one. A scratch
monitor of the refresh engine, over one simulation of ``st_race``, saw the writes
of cw0 and cw1 in the cycle in which the next codeword started detection, with
one codeword still pending, and the write of cw2 held from L+601 to L+2,866, the
cycle after the refresh ended.

On the commit of release 1.1 (3b6b0cc), each release was also run against the
other's testbench and cases, once, with the simulator, and the new cancel term
was damaged in a copy.

==========================================  ==============================================================
Run                                         Result
==========================================  ==============================================================
1.0 RTL, 1.1 testbench and cases            ``st_race`` fails at the read after the fold write of cw10 in
                                            ``refresh_cancel``: ``target 3 address 45 reads ..13bf8800,
                                            expected ..12ff7800`` (cycle 142,430). With the failure limit
                                            raised, ``fold_write_timing`` first fails at the L+3 case
                                            (``target 2 address 73``)
1.1 RTL, 1.0 testbench and cases            ``st_race`` fails at the same read, ``reads ..12ff7800,
                                            expected ..13bf8800``
1.1 RTL with the fault                      ``st_race`` fails at the same read as the 1.0 RTL, and the
                                            other eleven runs pass
==========================================  ==============================================================

The fault, ``tests/faults/fold_write_kept.tcl``, sets the condition of
``fold_written`` in ``ddnp_refresh.sv`` to 0 in sign-off's copy of the project,
and sign-off's ``faults`` check requires the bench to fail on it (so17). No
mutant of the draw lies in the new term.

``next_start_write`` was also run alone, written by its generator function to a
scratch folder, with the fault and with one write placed a cycle later in a
scratch copy of the generator, where the transfer may wait for a refresh. The
fault removes only the cancel that a write during the fold leaves for the end of
the fold, so it does not reach the write of cw1, which the moved write of cw1
covers.

==========================================  ==============================================================
Run                                         Result
==========================================  ==============================================================
1.1 RTL with the fault                      Fails at the read after the write of cw0, ``target 2 address
                                            98 reads ..000edc9b, expected ..3ffec499`` (cycle 10,673).
                                            With the failure limit raised, the LLRs of cw2 differ at 123
                                            bits, and no hard bit differs
Write of cw0 at L+21                        The write waits 437 ``pclk`` cycles for the refresh, and the
                                            run fails at the same read. The LLRs of cw2 differ at 140
                                            bits
Write of cw1 at L+601                       Fails at the read after that write, ``target 3 address 99
                                            reads ..1300e82b, expected ..1300f829``. The LLRs of cw3
                                            differ at 137 bits
==========================================  ==============================================================

The figures come from runs of the sign-off command on this revision, named by
their output folders.

=====================  =================  ==================================================
Checks                 Folder             Result
=====================  =================  ==================================================
Design and bench       so17               12 of 12 runs pass in 6.7 s of simulation,
                                          with ``clk`` at 833 ps
Mutants, coverage      so17               27 of 30 mutants caught over all modules and 17
                                          of 20 in control logic, with the six survivors
                                          described below; 99.6% of the lines and 97.5%
                                          of the branches
=====================  =================  ==================================================

Own checks
==========

================================  ================================================================
Target                            Check
================================  ================================================================
``make test-model``               90 unit tests of the model with hand-computed cases, among them
                                  every Cholesky pivot of a quiet channel within 10% of floating
                                  point and the writes during a fold in both releases of the model; at four
                                  taps the pivot test is kept as an expected failure
``make test-cases``               the committed cases equal the generator's output
``make scan-sim``                 flush, marker and pattern through all eight scan chains
``make reset-sim``                both resets from an all-X start, RTL and synthesized netlist,
                                  with no unknown output after release
``make check-scan-description``   the scan description of the hand-off against the length and
                                  parity of each chain in a scan shift of the routed netlist
``make check-views``              every port of the ``func`` and ``shift`` models at SS, TT and FF
                                  within 10 ps of the flat routed block in the same mode
``make equivalence-final``        the routed netlist proved equal to the RTL (see Equivalence)
``make check-hold-buffers``       at most 1,500 hold buffers in the routed block, counted by
                                  ``scripts/hold_buffers.tcl``
================================  ================================================================

Each of these has been seen to fail on a bad input. ``make scan-sim-fault``,
``make reset-sim-fault``, ``make check-scan-description-fault``, ``make
check-views-fault``, ``make check-hold-buffers-fault`` (1,501 buffers added
to a copy of the DEF) and ``make equivalence-final-fault`` repeat those
failures.
The last runs the proof of the routed netlist on a copy in which the gate
behind ``apb_pready`` is swapped for its twin of the other function (a NOR2
for a NAND2, say), and passes only when the proof ends with a difference
found at ``apb_pready``. A proof that ends undecided or equal, or no proof,
fails it. The port is ``pready_q && !apb_rst`` in the RTL,
so every build has such a gate, and the gate is found by tracing back from the
port (``tests/cases/swapped_gate.tcl``).

Equivalence
===========

Four comparisons cover the netlists. The sign-off command
runs two of them, and the equivalence tool of ``tools/`` the other two.

=============================  =============================  ==================================================
Comparison                     Run by                         Result
=============================  =============================  ==================================================
Stitched netlist (flow stage   ``make equivalence``, in CI    Full proof (verdict EQUIVALENT)
``scan_stitch``) against the
RTL
Routed netlist against the     sign-off ``equiv``             Full proof: an undecided point fails the check
synthesized netlist
Routed netlist against the     sign-off ``rtl``               Not a full proof: 619 of 33,389 compare points
RTL                                                           (``u_detect.g_branch[*].u_branch_metric.quarter[*]``
                                                              and others) rest on 64 random runs of 20,000
                                                              cycles, as the check's note says (so17)
Routed netlist against the     ``make equivalence-final``,    Full proof (verdict EQUIVALENT)
RTL                            in ``make signoff``
=============================  =============================  ==================================================

The points that sign-off's ``rtl`` check leaves to random cycles are therefore
proved by ``make equivalence-final``, which compares the whole routed netlist
with the RTL. That proof holds ``scan_en`` at 0, leaves the scan outputs out,
pairs no registers one to one, lets the RTL start in any state that serves,
takes an X of the RTL as either value, and does not look for glitches on
clocks and resets. The CI step proves the stitched netlist of the placement
flow, before the clock trees, the chains stitched again in the trees' order,
repair and routing. In release 2.0 a fault of the new stitching stage passed
the flow's own checks and was found by sign-off's ``crossings`` check (run
r08's record); ``make equivalence-final`` would have refused it too.

Release 3.1 was an ECO on the 3.0 database, and its sign-off took the
database's netlist just after the patch as its synthesized netlist, because
the patched RTL synthesized whole mapped one filter multiplier otherwise than
the 3.0 cells that the ECO kept (e02). Release 4.0 synthesizes the 3.1 RTL
afresh, so the comparisons above again start from its own synthesis.

Release 4.1 is an ECO in metal on the 4.0 database. Its sign-off takes the
database's netlist just after the ECO stage (``build/eco41/eco41.v``) as its
synthesized netlist, so ``equiv`` compares the routed netlist with it, and
``rtl`` compares the routed netlist with the patched RTL. ``make
equivalence-final`` proves the routed netlist of the ECO whole against the
patched RTL, with the equivalence hints of the patched RTL's own synthesis.
The proof pairs registers by name first, and the two spare flip-flops keep
their spare names in the layout, so the proof's copy of the netlist gives
them the names that synthesis of the patched RTL gives the two registers
(``eco_registers`` in ``eco/mapping.tcl``). With the spare names the proof
ended INCONCLUSIVE, and with
a wrong name for one of them as well; with both names it is EQUIVALENT. The
renaming changes no connection, and ``make equivalence-final-fault`` finds
the swapped gate in the ECO's netlist as in 4.0's.

Spare cells and decaps
----------------------

The spare cells of release 4.0 drive nothing, so no comparison sees them:
``make equivalence`` of the CI flow, whose netlist holds every spare, is
EQUIVALENT, and sign-off's ``structure``, ``equiv``, ``rtl`` and
``crossings`` pass on the routed design with no entry for them (runs r15 and
so23). The spare flip-flops stand in the scan chains, so the shift through
every routed chain (``make scan-sim SCAN_STAGE=final``) passes through them.
The floorplan check holds the clusters, their mix and tie-offs and the
distance from every flip-flop to a cluster, and is seen failing on a copy of
the placed design without the cluster ``spare_frontend2``
(``tests/cases/removed_spare_cluster.tcl``, in ``make
check-floorplan-fault``). Decaps have no function and no Liberty view, so the
netlists that the proofs and the gate-level runs read leave them out, and
sign-off's ``lvs`` and ``drc`` see them in the GDS.

Mutants that no port shows
==========================

Six mutants of the draw survive. Each was judged from the RTL and the
specified timing, and a scratch monitor over the runs of the first draw
supported the judgement where it rests on timing.

``ddnp_refresh.sv``, READ holds as CHECK
   The refresh engine waits in READ only while a fold holds ST, and a refresh
   never meets a fold: it starts at most 82 cycles after the next codeword
   starts detection and lasts at most 2,264 cycles, while that codeword's fold
   follows its 4,096 reads.

``ddnp_shadow.sv``, ``release_bank_q`` inverted
   The register then toggles in every cycle after its load, and is read only
   five cycles later, when it holds the right bank again. The mutant is
   sequentially equivalent.

``ddnp_handshake_sink.sv``, ``pending`` ignores the acknowledge
   The configuration word is then applied again while the acknowledge is high.
   The APB side cannot change the word until the acknowledge has fallen, so the
   same value is applied.

``ddnp_capture.sv``, both buffers free always takes SB0
   Both buffers are free only after every earlier codeword has issued its last
   read, so the choice can delay a shadow load by at most 7 cycles against a
   capture of at least 1,024 cycles.

``ddnp_sample_read.sv``, bank records loaded in every cycle
   A buffer's record cannot change while the buffer is full, so the record read
   at a codeword's first output bit is the same.

``ddnp_refresh.sv``, queued context loaded in every cycle
   The queued context differs only if another fold starts before the queued
   refresh starts, and the next fold comes more than 4,000 cycles later.

Findings
========

A PA write that lands during the fold of codeword n, before codeword n+1 has
started detection, does not cancel the refresh from that fold, which then
overwrites the word once n+1 starts. A waiting refresh therefore leaves a
software write alone only from the end of the fold. The RTL is frozen, so the
specification and the interface state this outcome and the software rule that
avoids it (wait for the fold bit of ``ACTIVITY`` to read 0), and the model and
``st_race`` follow it. A case generated with the write cancelling the refresh
fails in ``st_race`` at the read of the overwritten word. Release 1.1 arms the
cancel while a refreshing fold of the same context runs (see Store writes during a fold).

The first text of the 1.1 interface placed the access of a ``MEM_CMD`` write
with ideal clocks three ``clk`` edges after the rising ``pclk`` edge that ends
the first access cycle. In simulation of both releases the APB side raises the
request one ``pclk`` period later, at the edge that ends the second access
cycle, and the access follows three ``clk`` edges after that edge. Placed by
the first text, the write meant for L+2 landed at L+7, inside the fold, and
cancelled the refresh. The interface now gives the second access cycle, which
the testbench follows.

Not covered
===========

* The wrap of ``CW_COUNT``. It takes 65,536 codewords, about 268 million
  ``clk`` cycles, which no run can hold. The other three counters wrap in
  ``same_copy``, and ``CW_COUNT`` is built the same way.
* The edge at which the core leaves reset. No ``clk`` output changes there,
  because ``det_valid`` is low on both sides of it and the configuration returns
  through the APB crossing, and the ``pclk`` side sees it only through a
  synchronizer. ``reset_core`` checks ``det_valid`` up to the fourth edge after
  ``rst_n`` rises and the detection after it.
* All simulations are zero-delay. Gate-level timing is left to static timing.
* A stopped ``pclk`` and a ``pclk`` period above 5.0 ns. The testbench runs
  ``pclk`` at 5.0 ns, stretching single half periods to move its phase, and
  never stops it. The interface allows both because no core register waits on
  ``pclk`` between transfers once the configuration is applied, the core holds
  ``cfg_invalid`` from its reset until the APB side has sent the configuration,
  and relations 1 and 2 of the specification (section "Resets during a
  crossing") gain margin with a longer period.
* A pattern whose noise sigma is below 4 saturates its newest coefficient,
  because the gain ``K`` = 8 over sigma exceeds the coefficient range of 2.
  ``quiet`` runs at sigma 3 to 4 and compares with the model, which saturates
  the same way. ``tests/test_operating_range.py`` measures the cost at sigma 3
  against unsaturated floating-point coefficients: no bit error in either of
  409,600 bits, and at most 0.45 dB of prediction-error power. An error rate at
  a lower signal level is not measured.
