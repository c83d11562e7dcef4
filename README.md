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

![Routed layout](runs/r06-routed.png)

The RTL is frozen and the block is routed to GDS on its frozen core, through a
post-route ECO stage. Release 1.0 (commit 9088e3b) gives **SIGNOFF PASS** at
the level `ddnp`, in both modes, from a clean clone and with `--release`
(runs so06 and so07), and the project's own checks pass on that build, each
with the fault that it must find. Nothing stands in
`signoff/pending`. The timing rests on the typical-only views of the SRAM
macros, so its figures are estimates, and the block is signed off against
those views.

## Targets and results

Figures come from run so05, a whole recorded sign-off with every own check
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record`) on the build of commit
918452d, and from its flow run r06. The release runs so06 and so07, from a
clean clone of commit 9088e3b, gave the same figures. Timing, power and IR
figures rest on the typical-only SRAM model and are estimates.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps | WNS +48.9 ps, TNS 0 | so05 | met |
| Hold, func and shift, SS, TT and FF | 0 ps | worst +9.1 ps at FF | so05 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +7,184.0 ps; `scan_en` timed, +7,181 ps | so05, r06 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | so05 bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s | 4.2508 Gb/s | so05 | met |
| Soft-output latency | at most 35 cycles | 34 | so05 bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | so05 bench `workload` | met |
| Size | about 51,000 cells | 43,971 synthesized, 51,707 routed | so05, r06 | met at three taps |
| SLVT share | at most 32% | 7.8% | so05 own check | met |
| Utilization, routed | 56% | 55.83% | so05 own check | met |
| Outline, frozen | 2:1 rectangle, die at most 29,788 um2 | die 243.84 x 121.92 um (29,728.9 um2), core 235.44 x 117.72 um | so05, r06 | met |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 282.7 ps and 44.4 ps, SRAM pins included; pclk 160.6 ps and 5.7 ps | so05 own check | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | so05 | met |
| DRC and LVS | no error beyond a stock block's | 0 violations; LVS passes | so05 | met |
| Static IR drop per rail | 3% | VDD 0.45%, VSS 0.40% | so05 | met (estimate) |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | so05 own check | met |
| Liberty models against the block | within 10 ps | SS 9.42 ps, TT 5.35 ps, FF 5.31 ps | so05 own check | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | so05 | met |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.5% of branches | so05 | met |

Sign-off reports six checks as not applicable: `frozen` (no ECO is made on a
frozen database; the ECO stage is part of the flow, which rebuilds from the
RTL), `antenna` (the kit has no antenna rules), `rebuilt` (no committed view
is compared), `levels` (the block is one flat level with no hardened block
inside), `faults` (no planted fault is listed for sign-off; the own checks
carry theirs), and `record` in so05, which wrote the figures that later runs
compare with.

Beyond the targets, the side pins of four copies stacked at the die height
route with no violation (`make check-stack`, so05), and the `bus_*` hop from
one copy to the next has 490.4 ps of setup and 76.6 ps of hold slack at its
worst corners (`make bus-hop`, so05). The integration notes
(`doc/integration.rst`) give the boundary conditions, clocks, power and scan
of the hand-off.

The block uses three filter taps. Four came nearest the planned 51,000 cells,
but at four taps the statistics store cannot keep the noise of the newest
sample (run r03 and the specification's Parameters section), so the block has
43,971 cells at synthesis.

## Release 1.0

Release 1.0 is commit 9088e3b (tag `v1.0`). From a clean clone of it, with
`build/` empty, `make signoff THREADS=8` rebuilt the block to GDS through the
ECO stage and gave **SIGNOFF PASS** with every own check passing (run so06);
`make views` built the hand-off views, and `signoff run signoff/ddnp.toml
--release` gave **SIGNOFF PASS** with nothing open (run so07). so06 matched
every recorded figure of so05, so the table above holds for the release. On
that build the Liberty models agree with the block within 9.42 ps (SS), 5.35
ps (TT) and 5.31 ps (FF), two copies abut with zero opens in the abstract and
the GDS, and the side pins of four stacked copies route cleanly. Everything in
the table is signed off, against the typical-only SRAM views; the items below
are not targets and stay open. The record of the release is
`runs/so06-release.rst`.

## Open items

Nothing is pending in sign-off. These are known and stay as they are:

- The SRAMs have typical-only views, so every timing, power and IR figure is
  an estimate, and the SRAM layouts are not in the GDS.
- A PA write that lands while a fold of its context runs does not cancel the
  refresh from that fold, which overwrites it when the next codeword starts.
  The specification and the interface state this and the software rule that
  avoids it (`doc/verification.rst`, Findings).
- Hold repair puts about 6,100 buffers in the block, 4,100 of them on scan
  shift paths and 1,600 on paths between the domains, which shift mode times
  together because the `pclk` tree is about 120 ps shorter than the `clk` tree
  (run r06).
- The SS Liberty model meets the 10 ps agreement with 0.58 ps to spare, on the
  setup of `apb_psel`.
- The Liberty models describe the `func` mode alone; shift-mode timing at the
  chip needs the netlist with its SPEF and SDC.
- Below a noise sigma of about 4 the newest coefficient saturates. At sigma 3
  this costs no bit error in 409,600 bits and at most 0.45 dB of prediction
  error (`tests/test_operating_range.py`).
- Six mutants survive, each argued in `doc/verification.rst`.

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
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and synthetic read channel (Python) |
| `tb/` | top-level testbench and simulation models of the SRAM macros and clock gate |
| `tests/` | model unit tests, the case generator, and the generated cases in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | the synthesis, layout, simulation and equivalence tools' layer (see `tools/README.rst`) |
| `scripts/` | own checks: floorplan and scan targets, clock tree, views, abutment, stack, scan shift |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command, which CI runs from a clean clone, is

    make test

It runs the model's unit tests, regenerates the testbench cases and fails on a
difference, runs the testbench, its mutants and coverage through sign-off, and runs the
flow from synthesis to placement with the equivalence check, the early
sign-off checks and the floorplan check. `make gds` builds the block to GDS in
`build/ddnp`, `make views` writes the hand-off views (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, SDC, and the scan chains for the tester in
`ddnp_scan.txt`), and `make signoff` rebuilds the block from a
clean checkout, runs the sign-off command and then every own check with the
fault it must find. The block is one flat level, so flat timing across a
hierarchy does not apply. `make eco` stops after the post-route ECO stage;
`SIGNOFF_FLAGS=--record` or `--release` passes that option to the sign-off
command. The own checks include `make check-stack` (side pins of a stack of
four), `make clock-latency` (insertion and mean arrival at each corner) and
`make bus-hop` (the hop between copies).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
