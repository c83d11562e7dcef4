# Marshfield-DDNP

Marshfield-DDNP is the data-dependent noise-predictive soft detector of a
shingled-recording HDD read channel: one hardened ASAP7 macro that the SoC
places four times in a vertical stack. Each copy takes its codewords off a
shared bus of equalized samples, whitens them with eight pattern-dependent
noise predictors of three taps, runs an eight-state add-compare-select with a
soft-output traceback, and sends one hard bit and a 6-bit LLR per 941 ps cycle
east to the LDPC decoder. It learns the noise statistics of 32 head-and-zone
contexts from its own decisions and refreshes its predictors in the
background.

![Routed layout of release 2.0](runs/r09-routed.png)

Release 2.0 is the function of release 1.1 laid out again in a smaller
outline. The scan chains are stitched again after the clock trees, leaf by
leaf, with a lock-up latch where a hop between leaves would need hold
buffers, and buffers at the `pclk` root make the two trees meet in shift mode.
Hold buffers fell from 6,091 to 1,232 and the cells from 51,785 to 47,114, so
the die shrank from 243.84 x 121.92 um to 240.768 x 120.384 um (28,984.6 um2,
2.5% less) at 55.81% utilization. The build of run r09 gives **SIGNOFF PASS**
at the level `ddnp`, in both modes, with every own check passing (run so12
and the own checks on its build, working tree of d96ad44 with the layout
inputs of 8976dec). Release 2.0 is commit bc1180d: from a clean clone of it,
with `build/` empty, `make signoff THREADS=8` rebuilt the same layout byte for
byte and gave **SIGNOFF PASS** with every own check passing (run so13), and
the release run, `signoff run signoff/ddnp.toml --release`, gave **SIGNOFF
PASS** with nothing open (run so14, `runs/so13-release.rst`). Nothing stands
in `signoff/pending`. Releases are named by commit.
The timing rests on the typical-only views of the SRAM macros, so its figures
are estimates, and the block is signed off against those views.

## Targets and results

Figures of release 2.0 come from sign-off run so12 on the build of run r09
and from the own checks on that build (`make own-checks`). 1.1's figure
(so09 and the own checks on the build of e01) follows in parentheses where it
differs. Timing, power and IR figures rest on the typical-only SRAM model and
are estimates.

| Target | Limit | Result, release 2.0 | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps | WNS +57.5 ps, TNS 0 (1.1: +48.9 ps) | so12 | met |
| Hold, func and shift, SS, TT and FF | 0 ps | worst +9.5 ps at FF (1.1: +9.1 ps) | so12 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +4,864.7 ps, half a period at the lock-up latches (1.1: +7,183.1 ps) | so12 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | so12 bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s | 4.2508 Gb/s | so12 | met |
| Soft-output latency | at most 35 cycles | 34 | so12 bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | so12 bench `workload` | met |
| Size | about 51,000 cells | 47,114 routed (1.1: 51,785), 43,918 synthesized | so12, r09 | met at three taps |
| SLVT share | at most 32% | 8.6% (1.1: 7.8%) | r09 own check | met |
| Utilization, routed | 56% | 55.81% (1.1: 55.86%) | r09 own check | met |
| Outline | 2:1 rectangle, die at most 29,788 um2 | die 240.768 x 120.384 um (28,984.6 um2), core 232.416 x 116.10 um (1.1: 243.84 x 121.92 um, 29,729.0 um2) | so12 | met |
| Die of 2.0, own goal | at most 28,985 um2 | 28,984.6 um2 | so12 goals | met |
| Hold buffers, own goal | at most 1,500 | 1,232, and 5 lock-up latches (1.1: 6,091) | r09 own check | met |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 266.4 ps and 33.9 ps, SRAM pins included; pclk 258.8 ps and 9.0 ps (1.1: clk 282.7 and 44.4 ps, pclk 160.6 and 5.7 ps) | r09 own check | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | r09, so12 | met |
| DRC and LVS | no error beyond a stock block's | 0 violations; LVS passes | so12 | met |
| Static IR drop per rail | 3% | VDD 0.77%, VSS 0.66% (1.1: 0.45%, 0.40%) | so12 | met (estimate) |
| Power at TT, workload | none stated | 51.33 mW, 30.94 mW of it in the SRAMs (1.1: 51.42 mW) | so12 | estimate |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | r09 own check | met |
| Liberty models against the block | within 10 ps | `func` SS 2.71, TT 3.04, FF 2.72 ps; `shift` SS 3.13, TT 3.58, FF 3.22 ps (1.1, `func` alone: 7.31, 5.35, 4.83 ps) | r09 own check | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | so12 | met |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.5% of branches | so12 | met |

Sign-off reports four checks as not applicable: `antenna` (the kit has no
antenna rules), `rebuilt` (no committed view is compared), `frozen` (no ECO is
made on the database) and `levels` (the block is one flat level with no
hardened block inside). Its `faults` check plants the store write's cancel
term stuck off, which the bench catches.

Sign-off's `rtl` check compares the routed netlist with the RTL and is not a
full proof: 644 of 33,846 compare points (so12), most of them in
`u_detect.g_branch[*].u_branch_metric.quarter[*]`, rest on 20,000 random
cycles. `make equivalence-final` proves the routed netlist whole against the
RTL with the equivalence tool, those points included, and sign-off's `equiv`
proves it equal to its synthesized netlist. The equivalence step of CI proves
the stitched netlist of the placement flow, before the chains are stitched
again, not the routed one (`doc/verification.rst`, Equivalence).

Beyond the targets, the side pins of four copies stacked at the die height
route with no violation (`make check-stack`), and the `bus_*` hop from one
copy to the next has 485.7 ps of setup and 90.0 ps of hold slack at its worst
corners (`make bus-hop`), both on the r09 build. The integration notes
(`doc/integration.rst`) give the boundary conditions, clocks, power and scan
of the hand-off, and what release 2.0 changes for the chip: the footprint, the
stack's pitch of 120.384 um, the scan chains and the longer `pclk` tree. The
function and the pin list are those of 1.1.

The block uses three filter taps. Four came nearest the planned 51,000 cells,
but at four taps the statistics store cannot keep the noise of the newest
sample (run r03 and the specification's Parameters section), so the block has
43,918 cells at synthesis.

## Release 2.0

Release 2.0 is commit bc1180d; the commits after it hold only the release
records and README text. The records of the runs that decided 2.0 are
`runs/r07-hold-buffers.rst` (where the hold buffers of 1.1 come from),
`runs/r08-chains-and-trees.rst` (the chains in the trees' order and the
balanced trees, in the 1.1 outline) and `runs/r09-outline.rst` (the 2.0
outline, routed and signed off). The review of the change is in
`doc/design_review.rst`.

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

Either release rebuilds from a clean clone of its commit with `make signoff
THREADS=8` (and `make views`), as recorded. Sign-off's `lock` check of such a
rebuild compares the clone with the locked RTL, testbench and limits of the
current release, 2.0, whose RTL and testbench are those of 1.1, so a rebuild
of 1.0 fails that one check and a rebuild of 1.1 passes it.

## Open items

Nothing is pending in sign-off. These are known and stay as they are:

- The SRAMs have typical-only views, so every timing, power and IR figure is
  an estimate, and the SRAM layouts are not in the GDS.
- Hold repair still puts 1,232 buffers in the block (r09): 1,020 pad `func`
  hold at FF within `clk`, 83 sit on paths between the domains in `shift`,
  which carry the derate of both trees, and 199 sit behind input ports.
- IR drop on VDD rose from 0.45% to 0.77% in the smaller outline; the cause
  was not analysed.
- The chip's tester clock must reach `clk` and `pclk` within 9.5 ps of each
  other in shift mode (the least hold slack at FF, so12); the integration
  notes state it, and no check of the block can hold the chip to it.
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
reviewed ECO, which the mainline now holds. Release 2.0 changes no RTL. The
outline of 1.0 and 1.1 came from the routed cell area of run r03; that of 2.0
from run r08, for 56% utilization as a 2:1 rectangle whose height is a whole
number of M4 and M6 tracks (the specification's Floorplan section). An RTL
change needs a reason from a report, a review or a failing test.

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
early sign-off checks and the floorplan check. `make gds` builds the block to
GDS in `build/ddnp`, `make views` writes the hand-off views (GDS, LEF, Liberty
at SS, TT and FF in `func` and in `shift`, netlist, SPEF, SDC, and the scan
chains for the tester in `ddnp_scan.txt`), and `make signoff` rebuilds the
block from a clean checkout, runs the sign-off command, and then every own
check with the fault it must find. The block is one flat level, so flat
timing across a hierarchy does not apply. `SIGNOFF_FLAGS=--record` or
`--release` passes that option to the sign-off command. The own checks
include `make equivalence-final` (the routed netlist against the RTL, and a
swapped gate that it must find), `make check-hold-buffers` (at most 1,500),
`make check-stack` (side pins of a stack of four), `make clock-latency`
(insertion and mean arrival at each corner), `make bus-hop` (the hop between
copies) and `make check-scan-description` (the scan description against the
scan shift of the routed netlist).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
