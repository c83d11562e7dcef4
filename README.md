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

![Routed layout of release 1.1](runs/e01-routed.png)

The block has two releases. Release 1.0 (commit 9088e3b, tag `v1.0`) was
routed to GDS from the frozen RTL and gave **SIGNOFF PASS** at the level
`ddnp`, in both modes, from a clean clone and with `--release` (runs so06 and
so07). Release 1.1 is a functional ECO on the routed 1.0 database, which makes
a store write during a fold cancel that fold's refresh, the one erratum of
1.0. The ECO copies the resynthesized logic of four registers into the 1.0
layout, routes it incrementally and keeps ports, pins, outline, placement and
clock tree (`make eco1`, run e01). Its own sign-off configuration,
`signoff/ddnp_eco1.toml`, gives **SIGNOFF PASS** on that build with every
check passed (run so09, the fault check run alone after its entry was named),
and `signoff/ddnp.toml` still gives **SIGNOFF PASS** on the 1.0 database that
`make` rebuilds (run so08). Release 1.1 is commit 3b6b0cc (tag `v1.1`): from
a clean clone of it, `make signoff` gave **SIGNOFF PASS** for both
configurations with every own check passing (run so10), and the release run
of the ECO's configuration gave **SIGNOFF PASS** with nothing open (run so11).
Nothing stands in `signoff/pending`. The timing
rests on the typical-only views of the SRAM macros, so its figures are
estimates, and the block is signed off against those views.

## Targets and results

Figures of release 1.1 come from its sign-off run so09 on the build of the ECO
run e01 (commit e94b9b7, whose layout inputs are those of d866390), and from
the own checks on that build. The release runs so10 and so11, from a clean
clone of commit 3b6b0cc, rebuilt the same layout byte for byte and gave the
same figures. Where 1.0 differs, its figure (so05, equal in
so08) follows in parentheses. Timing, power and IR figures rest on the
typical-only SRAM model and are estimates.

| Target | Limit | Result, release 1.1 | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps | WNS +48.9 ps, TNS 0 | so09 | met |
| Hold, func and shift, SS, TT and FF | 0 ps | worst +9.1 ps at FF | so09 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +7,183.1 ps (1.0: +7,184.0 ps) | so09 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | so09 bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s | 4.2508 Gb/s | so09 | met |
| Soft-output latency | at most 35 cycles | 34 | so09 bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | so09 bench `workload` | met |
| Size | about 51,000 cells | 51,785 routed (1.0: 51,707); 43,971 synthesized in 1.0 | so09, so05 | met at three taps |
| SLVT share | at most 32% | 7.8% | e01 own check | met |
| Utilization, routed | 56% | 55.86% (1.0: 55.83%) | e01 own check | met |
| Outline, frozen | 2:1 rectangle, die at most 29,788 um2 | die 243.84 x 121.92 um (29,728.9 um2), core 235.44 x 117.72 um, unchanged by the ECO | so09 | met |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 282.7 ps and 44.4 ps, SRAM pins included; pclk 160.6 ps and 5.7 ps | e01 own check | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | e01, so09 | met |
| DRC and LVS | no error beyond a stock block's | 0 violations; LVS passes | so09 | met |
| Static IR drop per rail | 3% | VDD 0.45%, VSS 0.40% | so09 | met (estimate) |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | e01 own check | met |
| Liberty models against the block | within 10 ps | SS 7.31 ps, TT 5.35 ps, FF 4.83 ps (1.0: 9.42, 5.35, 5.31 ps) | e01 own check | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | so09 | met |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.5% of branches | so09 | met |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | no change but the ECO's own cells | passes, 28 removed gates and 1 new clock sink listed | so09 | met |
| ECO: cells added, removed, moved; nets rerouted | at most 128, 96, 0; 300 | 106, 28, 0; 225 | so09 | met |

Sign-off reports three checks as not applicable in both configurations:
`antenna` (the kit has no antenna rules), `rebuilt` (no committed view is
compared) and `levels` (the block is one flat level with no hardened block
inside). For 1.0, `frozen` (no ECO is made on its database) and `faults` (no
planted fault is listed; the own checks carry theirs) are not applicable too.
The ECO's configuration plants one fault, the new cancel term stuck off, which
the 1.1 bench catches.

Sign-off's `rtl` check compares the routed netlist with the RTL and is not a
full proof: 631 of 33,840 compare points in 1.0 (so08) and 636 of 33,843 in
1.1 (so09), most of them in `u_detect.g_branch[*].u_branch_metric.quarter[*]`,
rest on 20,000 random cycles. `make equivalence-final` proves each routed
netlist whole against its RTL with the equivalence tool, those points
included, and sign-off's `equiv` proves it equal to its synthesized netlist.
The equivalence step of CI proves the stitched netlist of the placement flow,
not the routed one (`doc/verification.rst`, Equivalence).

Beyond the targets, the side pins of four copies stacked at the die height
route with no violation (`make check-stack`), and the `bus_*` hop from one copy
to the next has 490.4 ps of setup and 76.6 ps of hold slack at its worst
corners (`make bus-hop`), both on the e01 build. The integration notes
(`doc/integration.rst`) give the boundary conditions, clocks, power and scan
of the hand-off, and what release 1.1 changes for the chip.

The block uses three filter taps. Four came nearest the planned 51,000 cells,
but at four taps the statistics store cannot keep the noise of the newest
sample (run r03 and the specification's Parameters section), so the block has
43,971 cells at synthesis.

## Release 1.1

Release 1.1 makes a store write to the context of a codeword that lands
during that codeword's fold cancel the refresh from the fold, as a write after
the fold already did. Software no longer needs to wait for the fold bit of
`ACTIVITY`, and nothing changes at the pins; scan chain 2 holds one more flop
(`ddnp_scan.txt`). The change is `eco/rtl.patch`, and its bench change
`eco/tb.patch`; `make` applies both to copies in `build/eco1`, so `rtl/` and
`tb/` still build 1.0 exactly. The ECO and what it changed are recorded in
`runs/e01-eco1.rst`, and the review of the change in `doc/design_review.rst`.

Release 1.1 is commit 3b6b0cc (tag `v1.1`). From a clean clone of it, with
`build/` empty, `make signoff THREADS=8` rebuilt 1.0 and the ECO and gave
**SIGNOFF PASS** for `signoff/ddnp.toml` (29 checks passed) and for
`signoff/ddnp_eco1.toml` (31 passed, the frozen, goal, fault and record checks
among them), with every own check passing (run so10). The layout repeated byte
for byte, and both configurations matched every recorded figure. `make views`
then built the 1.1 views, and `signoff run signoff/ddnp_eco1.toml --release`
gave **SIGNOFF PASS** with nothing open (run so11). The record of the release is
`runs/so10-release.rst`.

## Release 1.0

Release 1.0 is commit 9088e3b (tag `v1.0`). From a clean clone of it, with
`build/` empty, `make signoff THREADS=8` rebuilt the block to GDS through the
ECO stage and gave **SIGNOFF PASS** with every own check passing (run so06);
`make views` built the hand-off views, and `signoff run signoff/ddnp.toml
--release` gave **SIGNOFF PASS** with nothing open (run so07). The record of
that release is `runs/so06-release.rst`. Its one erratum, a PA write during a
fold that the refresh from the fold overwrites, is removed by release 1.1 and
stated in the specification for software that runs on 1.0.

## Open items

Nothing is pending in sign-off. These are known and stay as they are:

- The SRAMs have typical-only views, so every timing, power and IR figure is
  an estimate, and the SRAM layouts are not in the GDS.
- Hold repair puts about 6,100 buffers in the block, 4,100 of them on scan
  shift paths and 1,600 on paths between the domains, which shift mode times
  together because the `pclk` tree is about 120 ps shorter than the `clk` tree
  (run r06).
- The Liberty models describe the `func` mode alone; shift-mode timing at the
  chip needs the netlist with its SPEF and SDC.
- Below a noise sigma of about 4 the newest coefficient saturates. At sigma 3
  this costs no bit error in 409,600 bits and at most 0.45 dB of prediction
  error (`tests/test_operating_range.py`).
- Six mutants survive in both releases, each argued in `doc/verification.rst`.
  No mutant of the draw lies in the ECO's new cancel term, which the planted
  fault covers instead.
- The changed registers of the ECO are named in its stage script from the
  patch, because the resynthesized netlist differs in structure almost
  everywhere; the equivalence proofs of the ECO's netlist show the list
  complete.

## RTL freeze

The RTL is frozen at commit 7d9aeae. The outline was computed from the routed
cell area of run r03 for 56% utilization as a 2:1 rectangle (runs/r03, and the
specification's Floorplan section). Run r06 later trimmed the die by 0.12 um in
height and width, with rows, sites and the core unchanged, so that copies
stacked at the die height keep their side pins on track. After freeze an RTL
change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog of release 1.0, one module per file; `rtl/files.f` is the compile order |
| `eco/` | the patches of release 1.1 to the RTL and the testbench, and its design description |
| `model/` | bit-exact reference model and synthetic read channel (Python) |
| `tb/` | top-level testbench and simulation models of the SRAM macros and clock gate |
| `tests/` | model unit tests, the case generator, the generated cases in `tests/cases/` (those of 1.1 in `tests/cases/eco1/`), and the planted fault of the ECO |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, the ECO's patch stage among them, and their settings |
| `tools/` | the synthesis, layout, simulation and equivalence tools' layer (see `tools/README.rst`) |
| `scripts/` | own checks: floorplan and scan targets, clock tree, views, abutment, stack, scan shift |
| `signoff/` | sign-off configurations of 1.0 and of the ECO, their shared settings, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the model's unit tests, regenerates the testbench cases of both
releases and fails on a difference, runs the 1.0 testbench, its mutants and
coverage through sign-off, runs the 1.1 testbench on the patched copies, and
runs the flow from synthesis to placement with the equivalence check, the
early sign-off checks and the floorplan check. `make gds` builds release 1.0 to GDS
in `build/ddnp`, `make eco1` makes the ECO of release 1.1 on it in
`build/eco1`, `make views` writes the hand-off views of 1.1 from the ECO's
database (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, and the scan
chains for the tester in `ddnp_scan.txt`; `make views-1.0` those of 1.0), and
`make signoff` rebuilds 1.0 and the ECO from a clean checkout, runs the
sign-off command with both configurations, and then every own check with the
fault it must find. The block is one flat level, so flat timing across a
hierarchy does not apply. `make eco` stops after the post-route ECO stage;
`SIGNOFF_FLAGS=--record` or `--release` passes that option to the sign-off
command. The own checks include `make equivalence-final` (each routed netlist
against its RTL), and on the ECO's build `make check-stack` (side pins of a
stack of four), `make clock-latency` (insertion and mean arrival at each
corner), `make bus-hop` (the hop between copies) and `make
check-scan-description` (the scan description against the scan shift).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
