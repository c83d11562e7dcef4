# Marshfield-DDNP

Marshfield-DDNP is the data-dependent noise-predictive soft detector of a
shingled-recording HDD read channel: one hardened ASAP7 macro that the SoC
places four times in a vertical stack. Each copy takes its codewords off a
shared bus of equalized samples, whitens them with eight pattern-dependent
noise predictors of three taps, runs an eight-state add-compare-select with a
soft-output traceback, and sends one hard bit and a 6-bit LLR per 833 ps cycle
east to the LDPC decoder. It learns the noise statistics of 32 head-and-zone
contexts from its own decisions and refreshes its predictors in the
background.

![Routed layout of release 4.1, spare clusters framed and the nets of its fix in metal in red](runs/e03-routed.png)

Release 4.1 is the current release: the 4.0 layout with one fix made in metal
alone, so that an access phase that an APB master which is not reset holds
through an APB reset ends with `apb_pslverr` and no effect. Thirteen spare
gates and two spare flip-flops of three clusters take the change, no cell is
added, removed, moved or resized, and ten masks change, V1 to V5 and M2 to M6
(section Release 4.1 below).

Release 4.0 is the tape-out base: the function of release 3.1 laid out afresh
in the 2.0 footprint (240.768 x 120.384 um, the same pins at the same offsets),
with 22 clusters of spare cells (465 cells) designed in from the data flow, so
that a later fix can be made in metal alone, and with decap cells placed
before detailed routing beside the logic that draws the most charge. The
mainline RTL and testbench are those of 3.1. The specification derives the
spare set from the 1.1 and 3.1 changes mapped by hand, the reach of each
cluster from the cost of a new wire at SS, and the decap from the workload's
charge per cycle (sections "Spare cells" and "Decoupling capacitance"). The
record of the layout runs is `runs/r18-spares-decap.rst`, and the review of
the change is `doc/design_review.rst` (H1 to H13).

Release 4.0 is commit 1034c50. From a clean clone of it with `build/` empty,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` rebuilt the layout of run r18
byte for byte and gave **SIGNOFF PASS** with every own check passing, the
checks of the hand-off views included (run so25), and the release run,
`signoff run signoff/ddnp.toml --release`, gave **SIGNOFF PASS** with nothing
open (run so26, `runs/so25-release.rst`). The commits after 1034c50 hold only
the release records and documentation.

The decap that the rows hold, 73.8 pF, is about a quarter of the 279 pF that
the specification derives for a droop of 5% at the workload, because the
need is larger than the rows' whole free area; the chip adds the rest for
each copy (integration notes, Release 4.0). Releases are named by commit.
The timing rests on the typical-only views of the SRAM macros, so its figures
are estimates, and the block is signed off against those views.

## Targets and results

The table gives release 4.0, whose figures release 4.1 keeps but for those
that the section Release 4.1 lists. Figures of release 4.0 come from sign-off
run so25 on the clean-clone build of 1034c50, which is the layout of run r18,
and from the own checks of that run. Release 3.1's figure (so20 and so21) follows in parentheses where it
differs. Timing, power and IR figures rest on the typical-only SRAM model and
are estimates.

| Target | Limit | Result, release 4.0 | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps; own goal 833 ps | at 833 ps: WNS +31.9 ps, TNS 0; TT +172.8 ps, FF +201.5 ps (3.1: +32.2, +174.0, +201.6 ps) | so25 | met |
| Hold, func and shift, SS, TT and FF | 0 ps | worst +9.9 ps at FF | so25 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +459.8 ps, on the paths between the domains that keep the crossing bound of 833 ps (3.1: +552.6 ps) | so25 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | so25 bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s; own goal 4.8 Gb/s | 4.8019 Gb/s | so25 goals | met |
| Soft-output latency | at most 35 cycles | 34 | so25 bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | so25 bench `workload` | met |
| Size | about 51,000 cells | 48,113 routed, 465 of them spare cells (3.1: 47,595); 44,338 synthesized | so25 | met at three taps |
| SLVT share | at most 32% | 13.3% (3.1: 13.1%) | so25 own check | met |
| Utilization, routed | 56% | 55.86%, spares in and decaps apart; 72.91% with the 4,600 um2 of decaps counted (3.1: 55.58%) | so25 own check, sign-off placement | met |
| Outline | 2:1 rectangle, die at most 29,788 um2 | die 240.768 x 120.384 um (28,984.6 um2), core 232.416 x 116.10 um, as in 2.0 | so25 | met |
| Die, own goal | at most 28,985 um2 | 28,984.6 um2 | so25 goals | met |
| Spare cells, own targets | 22 clusters, reach 25 um in control regions and 38 um elsewhere | 22 clusters of 21 cells (22 in the APB strip); every flip-flop within its region's reach, the furthest 33.9 um from a cluster and 52.1 um from a second | so25 own check | met |
| Decap, own derivation | 279 pF for a 5% droop | 73.8 pF in the rows, every gap filled up to its repair reserve; the chip adds the rest | r18 | partly, by area |
| Hold buffers, own goal | at most 1,500 | 1,021, and 5 lock-up latches (3.1: 701 and 5) | so25 own check | met |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 284.3 ps and 47.1 ps, SRAM pins and spare flip-flops included; pclk 275.5 ps and 7.8 ps (3.1: clk 267.6 and 49.5 ps, pclk 265.4 and 11.4 ps) | so25 own check | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | r18, so25 | met |
| DRC and LVS | no error beyond a stock block's | 0 violations; LVS passes | so25 | met |
| Static IR drop per rail | 3% | VDD 0.71%, VSS 0.54% (3.1: 0.56%, 0.54%) | so25 | met (estimate) |
| Power at TT, workload | none stated | 55.78 mW at 833 ps, 33.16 mW of it in the SRAMs, without decap leakage, which the Liberty lacks (3.1: 55.44 mW) | so25 | estimate |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | so25 own check | met |
| Liberty models against the block | within 10 ps | `func` SS 3.29, TT 3.74, FF 3.52 ps; `shift` the same (3.1: 3.26, 3.63, 3.50 ps) | so25 own check | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | so25 | met |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.5% of branches | so25 | met |

Sign-off reports four checks as not applicable: `antenna` (the kit has no
antenna rules), `rebuilt` (no committed view is compared), `levels` (the block
is one flat level with no hardened block inside) and `frozen` (no ECO is made
on this database). Its `faults` check plants the store write's cancel term of
1.1 and the memory acknowledge's guard of 3.1 stuck off, and the bench catches
both. The spare cells needed no entry in the configuration: `structure`,
`equiv`, `rtl` and `crossings` pass with them, since they drive nothing.

Sign-off's `rtl` check compares the routed netlist with the RTL and is not a
full proof: 618 of the 10,901 registers, most of them in
`u_detect.g_branch[*].u_branch_metric.quarter[*]`, rest on random cycles.
`make equivalence-final` proves the routed netlist whole against the RTL with
the equivalence tool, those points included. The equivalence step of CI
proves the stitched netlist of the placement flow, spares included, before the
chains are stitched again, not the routed one (`doc/verification.rst`,
Equivalence).

Beyond the targets, the side pins of four copies stacked at the die height
route with no violation (`make check-stack`), and the `bus_*` hop from one
copy to the next at 833 ps has 450.3 ps of setup slack at SS and 67.1 ps
of hold slack at FF, its worst corners (`make bus-hop`), against 401.4 and
85.0 ps in 3.1 and 425.5 and 85.2 ps in 3.0, since the bus stage is clocked
one tree level before the mean arrival. The integration notes
(`doc/integration.rst`) give the boundary conditions, clocks, power and scan
of the hand-off, where the spares are and which layers a fix in metal may
change, and what each release changes for the chip. The pin list and the
footprint are those of 2.0.

The block uses three filter taps. Four came nearest the planned 51,000 cells,
but at four taps the statistics store cannot keep the noise of the newest
sample (run r03 and the specification's Parameters section), so the block has
44,338 cells at synthesis.

## Release 4.1

Release 4.1 ends an access phase that an APB master which is not reset holds
through an APB reset with `apb_pslverr` and no effect, where 4.0 made the
transfer again with the registers at their reset values (interface
description, the APB reset and the release 4.0 erratum). It is a fix in metal
alone on the routed 4.0 database: `make eco41` applies `eco/rtl.patch` and
`eco/tb.patch` to copies of the locked RTL and testbench, joins 13 spare gates
and two spare flip-flops of three clusters as `eco/mapping.tcl` lists them,
routes the 24 changed nets alone and finishes with the 4.0 stages, which change
nothing. No cell is added, removed, moved or resized, and the masks V1 to V5
and M2 to M6 change, ten in all (`make eco41-masks`). The specification gives
the mapping and the masks ("Release 4.1 on the spares"), the run record is
`runs/e03-eco41.rst`, and the review of the change is
`doc/design_review.rst` (K1 to K10).

Release 4.1 is commit ee179ae. From a clean clone of it with `build/` empty,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` built 4.0 (the layout of r18
byte for byte) and the ECO on it, and gave **SIGNOFF PASS** for both
`signoff/ddnp.toml` and `signoff/ddnp_eco41.toml`, with every own check of
both builds passing (run so28). `make views` and the release run of the ECO's
configuration, `signoff run signoff/ddnp_eco41.toml --release`, then gave
**SIGNOFF PASS** with nothing open (run so29). The commits after ee179ae hold
only the release records and documentation, and one test change that no
design file sees: the workload case now expects `REFRESH_CYCLES` to read
exactly 2,264, the count that the documents give (commit c7ae38f). In so28
each stage of both builds ran once: the second layout of so25 came from
`.SECONDARY:`, which made every target intermediate, and the Makefile now
declares `.NOTINTERMEDIATE:` (run record e03).

Against 4.0 in the same run, 4.1 keeps every figure of the table below but
these: func setup at SS +31.8 ps, TT +172.9 ps, FF +201.8 ps; worst hold
+9.7 ps at FF; `clk` insertion 284.4 ps; 406 spare gates and flip-flops left of 421,
15 used in `spare_apb1`, `spare_apb2` and `spare_frontend4`; 341 um more wire; views
within 3.30, 3.74 and 3.51 ps; 24 nets rerouted. The bus hop keeps 450.3 ps
of setup slack at SS and 67.1 ps of hold slack at FF.

## Release 4.0

Release 4.0 is commit 1034c50, signed off from a clean clone (runs so25 and
so26, `runs/so25-release.rst`). The runs that decided it are r14 to r18
(`runs/r18-spares-decap.rst`): the 3.1 RTL through the 3.0 flow without
spares (55.74%, which left about 70 um2 for spares under the 56% limit), a
trial with the spare clusters that sign-off's logic and layout checks passed
with no entry for them, a layout with 40 pF of decap, one in which every gap
takes decap up to its repair reserve, and the last, whose bus stage is clocked
one tree level earlier for the hop between copies. The specification
derives the spare set, the reach of the clusters and the decap; the design
review of the change, H1 to H13, changed the spare mix (a third inverter and a
tie-high cell, for flip-flops with QN alone), the decap derivation (input pins
at half, quiet cells beyond their pins) and the LVS netlist.

## Release 3.1

Release 3.1 is commit 47f233a, signed off from a clean clone (runs so21 and
so22). It was an ECO on the routed 3.0 database, built by `make eco31` of that
commit, and the mainline has held its RTL and testbench since 4.0. The
record of the ECO is `runs/e02-eco31.rst`: the failing testbench
lines on 3.0, the cells and nets that the ECO changed, sign-off's synthesized
netlist for an ECO, and the figures against 3.0. The specification gives the
outcome of each reset at each phase in its section "Resets during a crossing",
the interface description the requests that meet and the 3.0 erratum, the
verification plan the phases that the testbench places, and the review of the
change is `doc/design_review.rst` (G1 to G8, and F4 closed).

## Release 3.0

Release 3.0 is commit 4f3fc01, signed off at 833 ps (runs so18 and so19).
The records of the runs that decided 3.0 are `runs/r10-period-833.rst` (2.0
at 833 ps, over the utilization limit) and
`runs/r12-speed-grade.rst` (the re-pipelined RTL, the clock tree's cost on the
worst paths, what the SLVT cells buy, the paths between the domains in shift
mode, and the cause of the IR drop beside ST0). The review of the change is in
`doc/design_review.rst` (F1 to F5). The specification derives the grade in
its section "Speed grade".

## Release 2.0

Release 2.0 is commit bc1180d, signed off at 941 ps. From a clean clone of it,
with `build/` empty, `make signoff THREADS=8` rebuilt the layout of run r09
byte for byte and gave **SIGNOFF PASS** with every own check passing (run
so13), and the release run gave **SIGNOFF PASS** with nothing open (run so14,
`runs/so13-release.rst`). It laid the function of 1.1 out again in a smaller
outline, with the scan chains stitched again in the clock trees' order
(`runs/r07-hold-buffers.rst`, `runs/r08-chains-and-trees.rst`,
`runs/r09-outline.rst`).

## Release 1.1

Release 1.1 is commit 3b6b0cc. It made a store write to the context of a
codeword that lands during that codeword's fold cancel the refresh from the
fold, as a functional ECO on the routed 1.0 database: the patched logic of
four registers was copied into the 1.0 layout and routed incrementally, with
ports, pins, outline, placement and clock tree kept (run e01). From a clean
clone of it, with `build/` empty, `make signoff THREADS=8` rebuilt 1.0 and the
ECO and gave **SIGNOFF PASS** for both configurations of that commit with
every own check passing (run so10), and the release run of the ECO's
configuration gave **SIGNOFF PASS** with nothing open (run so11,
`runs/so10-release.rst`). The mainline now holds the 1.1 RTL and testbench in
`rtl/` and `tb/`, so the ECO's patches and configuration are no longer here.

## Release 1.0

Release 1.0 is commit 9088e3b. From a clean clone of it, with `build/` empty,
`make signoff THREADS=8` rebuilt the block to GDS and gave **SIGNOFF PASS**
with every own check passing (run so06), and the release run gave **SIGNOFF
PASS** with nothing open (run so07, `runs/so06-release.rst`). Its one
erratum, a PA write during a fold that the refresh from the fold overwrites,
is removed by release 1.1 and stated in the specification for software that
runs on 1.0.

Each release rebuilds from a clean clone of its commit with `make signoff
THREADS=8` (and `make views`), as recorded; for 1.1 and 3.1, `make signoff` of
that commit builds the release before it and the ECO on it. Sign-off's `lock`
check of such a rebuild compares the clone with the locked RTL, testbench and
limits of the current release, 4.0, whose RTL and testbench are those of 3.1.
Releases 1.0 to 3.0 hold other RTL in `rtl/`, and 3.1 holds the 3.0 RTL with
its change as a patch, so the `lock` check of every such rebuild fails, and
the rest of its run stands.

## Open items

Nothing is pending in sign-off. These are known and stay as they are:

- The SRAMs have typical-only views, so every timing, power and IR figure is
  an estimate, and the SRAM layouts are not in the GDS.
- The decap in the rows, 73.8 pF, is about a quarter of the 279 pF that the
  specification derives; the rest is for the chip (integration notes). The
  derivation rests on the workload's average cycle at TT, a charge drawn in
  the first half of the cycle, and estimates of the quiet logic's
  capacitance; the SRAMs are taken to decouple themselves.
- A fix of the larger size takes the second-nearest spare cluster, up to 52
  um away, whose wires cost about 58 ps at SS; where its logic has less slack
  it must be split or needs a new base layout (review row H4).
- Hold repair puts 1,021 buffers in the block (r18): 846 pad hold at FF within
  the clocks, 6 on scan shift paths, and 169 sit behind input ports; none lies
  between the domains.
- In release 4.0 an APB reset is specified between transfers or together
  with the APB master's reset: a master that keeps a `MEM_CMD` write through
  the block's APB reset has it made again with `DATA0` to `DATA3` at 0
  (review row G6). Release 4.1 fixes it in metal.
- Release 4.1: the locked testbench does not pass unchanged on the patched
  RTL. Four reads of its `reset_core` case begin their setup phase at the last
  edge with `presetn` low, which 4.1 answers with `apb_pslverr`, so
  `eco/tb.patch` expects the error wherever `presetn` was low at a setup edge.
  A `presetn` pulse shorter than two `pclk` periods, which the interface
  excludes, is not tested (review row K1). `DATA` writes before an APB reset
  and their `MEM_CMD` after it still write zeros (K10).
- Release 4.1: the equivalence proof pairs the two spare flip-flops with the
  patched RTL's registers by the names that synthesis gives those registers,
  set in the proof's copy of the netlist (`eco/mapping.tcl`,
  `scripts/register_names.tcl`); with the spare names it ended INCONCLUSIVE.
  The router chooses the layers of the changed nets, and a layer bound on the
  new nets had no effect in the incremental route, so the fix takes M5 and M6
  as well (specification, "Release 4.1 on the spares").
- Capture between `clk` and `pclk` is timed for hold in neither mode, so test
  patterns must capture one domain at a time (integration notes, Scan).
- Below a noise sigma of about 4 the newest coefficient saturates. At sigma 3
  this costs no bit error in 409,600 bits and at most 0.45 dB of prediction
  error (`tests/test_operating_range.py`).
- Six mutants survive, each argued in `doc/verification.rst`. No mutant of the
  draw lies in the store write's cancel term or the memory acknowledge's
  guard, which the planted faults cover instead.
- CI proves the netlist of the placement flow, before the chains are stitched
  again after the clock trees; the stitched-again and routed netlist is proved
  by `make equivalence-final` and by sign-off.

## RTL freeze

The RTL of 1.0 was frozen at commit 7d9aeae, and 1.1 changed it by one
reviewed ECO. Release 2.0 changed no RTL. Release 3.0 re-pipelined the refresh
engine and the detection pipeline for 833 ps with the function and every
visible cycle of 1.1, which the locked testbench, the mutants, coverage and the
planted fault hold it to. Release 3.1 changed the memory handshake under
resets by a reviewed ECO, and 4.0 takes that RTL into the mainline with no
other change. Release 4.1 changes the APB side's answer to an access phase
held through an APB reset by a reviewed fix in metal, kept as `eco/rtl.patch`
on the locked RTL. The outline of 1.0 and 1.1 came from the routed cell area of run
r03, that of 2.0 to 4.0 from run r08, for 56% utilization as a 2:1 rectangle
whose height is a whole number of M4 and M6 tracks (the specification's
Floorplan section). An RTL change needs a reason from a report, a review or a
failing test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and synthetic read channel (Python) |
| `tb/` | top-level testbench and simulation models of the SRAM macros and clock gate |
| `eco/` | release 4.1 as a fix in metal: the RTL and testbench patches, the spare mapping, the ECO's design description |
| `tests/` | model unit tests, the case generator, the generated cases and the checks' fault inputs in `tests/cases/`, and the planted fault of sign-off in `tests/faults/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | the synthesis, layout, simulation and equivalence tools' layer (see `tools/README.rst`) |
| `scripts/` | own checks: floorplan, spare and scan targets, clock tree, hold buffers, views, abutment, stack, scan shift; the decap figures |
| `signoff/` | sign-off configuration, its block settings, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the model's unit tests, regenerates the testbench cases and fails on
a difference, runs the testbench, its mutants and coverage through sign-off,
and runs the flow from synthesis to placement with the equivalence check, the
early sign-off checks and the floorplan check, spares included, with the
faults that the floorplan check must find, and the patched testbench of
release 4.1 on the patched RTL. `make gds` builds 4.0 to GDS in `build/ddnp`,
and `make eco41` the ECO of 4.1 on it in `build/eco41`. `make views` writes
the hand-off views of 4.1 to `build/eco41/views` (`make views-4.0` those of
4.0 to `build/ddnp/views`)
(GDS, LEF, Liberty at SS, TT and FF in `func` and in `shift`, the netlist, the
netlist with decap and tap cells for layout versus schematic, SPEF, SDC, and
the scan chains for the tester in `ddnp_scan.txt`). `make signoff` rebuilds
4.0 and the ECO from a clean checkout, runs the sign-off command on both, and
then every own check of both builds with the fault it must find, the checks
of the views included (`make eco41-checks` for the ECO, with its mask and net
comparisons). The block
is one flat level, so flat timing across a hierarchy does not apply.
`SIGNOFF_FLAGS=--record` or `--release` passes that option to the sign-off
command. The own checks include `make equivalence-final` (the routed netlist
against the RTL, and a swapped gate that it must find), `make
check-hold-buffers` (at most 1,500), `make check-stack` (side pins of a stack
of four), `make clock-latency` (insertion and mean arrival at each corner),
`make bus-hop` (the hop between copies) and `make check-scan-description` (the
scan description against the scan shift of the routed netlist). `make
decap-capacitance` and `make intrinsic-capacitance` give the figures of the
decap derivation and run outside CI.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, ngspice with the kit's BSIM-CMG models for the decap figures, ImageMagick for the pictures, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
