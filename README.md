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

![Routed layout of release 3.1](runs/e02-routed.png)

Release 3.1 is release 3.0 with one functional ECO on its routed database. A
`MEM_CMD` that the core takes before an APB reset no longer answers the first
`MEM_CMD` after the reset, a core reset no longer changes a response while the
APB side takes it, and the specification gives the outcome of a reset of
either domain alone at every phase of the configuration and memory
handshakes. The RTL and testbench changes are patches in `eco/`, and `make
eco31` copies the patched logic into the routed 3.0 layout with ports, pins,
outline, placement and clock tree kept (run e02). Its sign-off configuration,
`signoff/ddnp_eco31.toml`, gives **SIGNOFF PASS** on that build (run so20).
Release 3.1 is commit 47f233a. From a clean clone of 8c7ecbb with `build/`
empty, `make gds THREADS=8` rebuilt the 3.0 layout byte for byte; the clone
then moved to 47f233a, whose changes add the recorded figures, documentation
and the CI script, and `make signoff THREADS=8` built the ECO and gave
**SIGNOFF PASS** for both configurations, 3.0 and 3.1, with every own check
passing (run so21). The release run of the ECO's configuration,
`signoff run signoff/ddnp_eco31.toml --release`, gave **SIGNOFF PASS** with
nothing open (run so22, `runs/so21-release.rst`). The commits after 47f233a
hold only the release records and documentation.

Release 3.0 is a 1.2 GHz speed grade of the same block: the function of
release 1.1 with `clk` at 833 ps, so that four copies carry 4.80 Gb/s, in the
2.0 footprint (240.768 x 120.384 um). The refresh engine's multiplier and
divider and the detection pipeline were re-pipelined in the RTL without a
cycle more, the `shift` constraints give the tester clock an allowance of
100 ps between the `clk` and `pclk` pins, and every other target of the
specification is kept. Release 3.0 is commit 4f3fc01, signed off from a clean
clone (runs so18 and so19, `runs/so18-release.rst`); `make` still rebuilds its
database byte for byte, and `signoff/ddnp.toml` signs it off as released.
Nothing stands in `signoff/pending`. Releases are named by commit.
The timing rests on the typical-only views of the SRAM macros, so its figures
are estimates, and the block is signed off against those views.

## Targets and results

Figures of release 3.1 come from sign-off run so20 on the build of run e02 and
from the own checks of the ECO's build in the clean-clone run so21 (`make
eco31-checks`, same layout). Release 3.0's figure (so17 and the own checks on
the build of r13) follows in parentheses where it differs. Timing, power and
IR figures rest on the typical-only SRAM model and are estimates.

| Target | Limit | Result, release 3.1 | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps; own goal 833 ps | at 833 ps: WNS +32.2 ps, TNS 0; TT +174.0 ps, FF +201.6 ps (3.0: TT +173.6 ps, FF +202.3 ps) | so20 | met |
| Hold, func and shift, SS, TT and FF | 0 ps | worst +9.9 ps at FF | so20 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +552.6 ps, on the paths between the domains that keep the crossing bound of 833 ps (3.0: +553.0 ps) | so20 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | so20 bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s; own goal 4.8 Gb/s | 4.8019 Gb/s | so20 goals | met |
| Soft-output latency | at most 35 cycles | 34 | so20 bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | so20 bench `workload` | met |
| Size | about 51,000 cells | 47,595 routed (3.0: 47,523); 44,578 synthesized in 3.0, and 86 cells added and 14 removed by the ECO | so20, e02 | met at three taps |
| SLVT share | at most 32% | 13.1% | so21 own check | met |
| Utilization, routed | 56% | 55.58% (3.0: 55.55%) | so21 own check | met |
| Outline | 2:1 rectangle, die at most 29,788 um2 | die 240.768 x 120.384 um (28,984.6 um2), core 232.416 x 116.10 um, as in 2.0 | so20 | met |
| Die, own goal | at most 28,985 um2 | 28,984.6 um2 | so20 goals | met |
| Hold buffers, own goal | at most 1,500 | 701, and 5 lock-up latches | so21 own check | met |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 267.6 ps and 49.5 ps, SRAM pins included; pclk 265.4 ps and 11.4 ps (3.0: clk 266.8 ps, pclk skew 11.3 ps) | so21 own check | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | e02, so20 | met |
| DRC and LVS | no error beyond a stock block's | 0 violations; LVS passes | so20 | met |
| Static IR drop per rail | 3% | VDD 0.56%, VSS 0.54% | so20 | met (estimate) |
| Power at TT, workload | none stated | 55.44 mW at 833 ps, 33.16 mW of it in the SRAMs (3.0: 55.43 mW) | so20 | estimate |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | so21 own check | met |
| Liberty models against the block | within 10 ps | `func` SS 3.26, TT 3.63, FF 3.50 ps; `shift` SS 3.26, TT 3.63, FF 3.50 ps (3.0: 3.27 ps at SS) | so21 own check | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | so20 | met |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.5% of branches | so20 | met |

Sign-off reports three checks of the ECO's configuration as not applicable:
`antenna` (the kit has no antenna rules), `rebuilt` (no committed view is
compared) and `levels` (the block is one flat level with no hardened block
inside); 3.0's configuration also has `frozen`, since no ECO is made on its
database. The ECO's `frozen` check holds ports, pins, pin order, outline,
placement and clock tree of 3.0, and its goals bound the cells added (88 of at
most 106), removed (16 of 99) and moved (0) and the nets rerouted (184 of 246).
Its `faults` check plants the new acknowledge guard stuck off, which the 3.1
bench catches, and 3.0's plants the store write's cancel term stuck off.

Sign-off's `rtl` check compares the routed netlist with the RTL and is not a
full proof: 618 of the ECO's 10,878 registers (so20), most of them in
`u_detect.g_branch[*].u_branch_metric.quarter[*]`, rest on random cycles. `make
equivalence-final` proves each routed netlist whole against its RTL with the
equivalence tool, those registers included. For the ECO, sign-off's
synthesized netlist is the database's netlist just after the patch, because
the patched RTL synthesized whole maps one filter multiplier otherwise than
the 3.0 cells that the layout keeps, and sign-off's `equiv` left 10 of its
registers undecided against it (`runs/e02-eco31.rst`); `equiv` proves the
routed netlist equal to the patched one. The equivalence step of CI proves
the stitched netlist of the 3.0 placement flow, before the chains are stitched
again, not the routed one (`doc/verification.rst`, Equivalence).

Beyond the targets, the side pins of four copies stacked at the die height
route with no violation (`make check-stack`), and the `bus_*` hop from one
copy to the next at 833 ps has 401.4 ps of setup slack at SS and 85.0 ps of
hold slack at FF, its worst corners (`make bus-hop`), against 425.5 and 85.2 ps
in 3.0: the ECO's logic reads the bus stage's `valid`, `first` and `slot`
registers through copied buffers, which slows their clock to output by up to
32 ps. The integration notes (`doc/integration.rst`) give the boundary
conditions, clocks, power and scan of the hand-off, and what releases 3.1 and
3.0 change for the chip. The pin list and the footprint are those of 2.0.

The block uses three filter taps. Four came nearest the planned 51,000 cells,
but at four taps the statistics store cannot keep the noise of the newest
sample (run r03 and the specification's Parameters section), so the block has
44,578 cells at synthesis.

## Release 3.1

Release 3.1 is commit 47f233a, signed off from a clean clone (runs so21 and
so22). The record of the ECO is `runs/e02-eco31.rst`: the failing testbench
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
THREADS=8` (and `make views`), as recorded. Sign-off's `lock` check of such a
rebuild compares the clone with the locked testbench and limits of the current
release. The testbench of 1.1, 2.0 and 3.0 is the one locked now, so their
rebuilds pass that check, and a rebuild of 1.0, whose testbench differs, fails
it.

## Open items

Nothing is pending in sign-off. These are known and stay as they are:

- The SRAMs have typical-only views, so every timing, power and IR figure is
  an estimate, and the SRAM layouts are not in the GDS.
- Hold repair puts 701 buffers in the block (r13, e02): 498 pad hold at FF within
  `clk`, one within `pclk`, and 202 sit behind input ports; none lies between
  the domains.
- The clock tree costs the adaptation's worst path 29 ps, because its ends
  share only the root (`runs/r12-speed-grade.rst`); that path keeps 41.8 ps.
- An APB reset is specified between transfers or together with the APB
  master's reset. A master that keeps a `MEM_CMD` write through the block's
  APB reset has it made again with `DATA0` to `DATA3` at 0 (review row G6);
  the testbench does not run that case.
- The ECO's logic loads the bus stage's `valid`, `first` and `slot` registers
  through copied buffers, 21 to 32 ps of their clock to output at SS
  (`runs/e02-eco31.rst`). The block carries no spare cells, so a later fix
  needs a new base layout.
- Capture between `clk` and `pclk` is timed for hold in neither mode, so test
  patterns must capture one domain at a time (integration notes, Scan).
- Below a noise sigma of about 4 the newest coefficient saturates. At sigma 3
  this costs no bit error in 409,600 bits and at most 0.45 dB of prediction
  error (`tests/test_operating_range.py`).
- Six mutants survive, each argued in `doc/verification.rst`. No mutant of the
  draw lies in the store write's cancel term, which the planted fault covers
  instead.
- CI proves the netlist of the placement flow, before the chains are stitched
  again after the clock trees; the stitched-again and routed netlist is proved
  by `make equivalence-final` and by sign-off.

## RTL freeze

The RTL of 1.0 was frozen at commit 7d9aeae, and 1.1 changed it by one
reviewed ECO. Release 2.0 changed no RTL. Release 3.0 re-pipelined the refresh
engine and the detection pipeline for 833 ps with the function and every
visible cycle of 1.1, which the locked testbench, the mutants, coverage and the
planted fault hold it to. The outline of 1.0 and 1.1 came from the routed cell
area of run r03, that of 2.0 and 3.0 from run r08, for 56% utilization as a
2:1 rectangle whose height is a whole number of M4 and M6 tracks (the
specification's Floorplan section). An RTL change needs a reason from a
report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and synthetic read channel (Python) |
| `tb/` | top-level testbench and simulation models of the SRAM macros and clock gate |
| `tests/` | model unit tests, the case generator, the generated cases and the checks' fault inputs in `tests/cases/`, and the planted fault of sign-off in `tests/faults/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | the synthesis, layout, simulation and equivalence tools' layer (see `tools/README.rst`) |
| `scripts/` | own checks: floorplan and scan targets, clock tree, hold buffers, views, abutment, stack, scan shift |
| `signoff/` | sign-off configuration, its block settings, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the model's unit tests, regenerates the testbench cases and fails on
a difference, runs the testbench, its mutants and coverage through sign-off,
and runs the flow from synthesis to placement with the equivalence check, the
early sign-off checks and the floorplan check, and it runs the testbench of
release 3.1 on the patched RTL. `make gds` builds release 3.0 to GDS in
`build/ddnp`, and `make eco31` builds the ECO of 3.1 on it in `build/eco31`.
`make views` writes the hand-off views of 3.1 from the ECO's database to
`build/eco31/views` (GDS, LEF, Liberty at SS, TT and FF in `func` and in
`shift`, netlist, SPEF, SDC, and the scan chains for the tester in
`ddnp_scan.txt`), and `make views-3.0` those of 3.0. `make signoff` rebuilds
both from a clean checkout, runs the sign-off command on each configuration,
and then every own check with the fault it must find, the checks of the views
on the ECO's build. The block is one flat level, so flat
timing across a hierarchy does not apply. `SIGNOFF_FLAGS=--record` or
`--release` passes that option to the sign-off command. The own checks
include `make equivalence-final` (each routed netlist against its RTL, and a
swapped gate that it must find), `make check-hold-buffers` (at most 1,500),
`make check-stack` (side pins of a stack of four), `make clock-latency`
(insertion and mean arrival at each corner), `make bus-hop` (the hop between
copies) and `make check-scan-description` (the scan description against the
scan shift of the routed netlist).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, ImageMagick for the pictures, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
