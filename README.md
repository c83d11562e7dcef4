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

![Routed layout](runs/r04-routed.png)

The RTL is frozen and the block is routed to GDS on its frozen outline. A
whole sign-off run (so03) on that build gives **SIGNOFF PASS** at the level
`ddnp`, in both modes, and the project's own checks pass on it (run r04). The
timing rests on the typical-only views of the SRAM macros, so its figures are
estimates, and the block is signed off against those views. Nothing stands in
`signoff/pending`.

## Targets and results

Figures come from the build of commit 7d9aeae (run r04, sign-off runs so02 and
so03, own checks); its netlist and layout equal those of commit 28d0117, on
which so02 and so03 ran. Timing figures rest on the typical-only SRAM model
and are estimates.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps | WNS +60.0 ps, TNS 0 | so03 | met |
| Hold, func and shift, SS, TT and FF | 0 ps | worst +6.3 ps at FF | so03 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +636.7 ps | so03 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | so03 bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s | 4.2508 Gb/s | so03 | met |
| Soft-output latency | at most 35 cycles | 34 | so03 bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | so03 bench `workload` | met |
| Size | about 51,000 cells | 43,971 synthesized, 51,116 routed | so03, r04 | met at three taps |
| SLVT share | at most 32% | 8.9% | r04 | met |
| Utilization, routed | 56% | 55.62% | r04, so03 | met |
| Outline, frozen | 2:1 rectangle | die 244.08 x 122.04 um (29,787.5 um2), core 235.44 x 117.72 um | r03, r04 | met |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 268.9 ps and 37.4 ps, SRAM pins included; pclk 165.0 ps and 6.3 ps | r04 own check | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | so03 | met |
| DRC and LVS | no error beyond a stock block's | 0 violations; LVS passes | so03 | met |
| Static IR drop per rail | 3% | VDD 0.42%, VSS 0.43% | so03 | met (estimate) |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | r04 own check | met |
| Liberty models against the block | within 10 ps | SS 6.27 ps, TT 5.99 ps, FF 5.21 ps | r04 own check | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | so03 | met |
| Coverage of lines and branches | 90% | 99.6% of lines, 97.5% of branches | so03 | met |

The block uses three filter taps. Four came nearest the planned 51,000 cells,
but at four taps the statistics store cannot keep the noise of the newest
sample (run r03 and the specification's Parameters section), so the block has
43,971 cells at synthesis.

## RTL freeze

The RTL is frozen at commit 7d9aeae. The outline was computed from the routed
cell area of run r03 for 56% utilization as a 2:1 rectangle (runs/r03, and the
specification's Floorplan section). After freeze an RTL change needs a reason
from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and synthetic read channel (Python) |
| `tb/` | top-level testbench and simulation models of the SRAM macros and clock gate |
| `tests/` | model unit tests, the case generator, and the generated cases in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and their settings |
| `tools/` | the synthesis, layout, simulation and equivalence tools' layer (see `tools/README.rst`) |
| `scripts/` | floorplan and scan target check |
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
TT and FF, netlist, SPEF, SDC), and `make signoff` rebuilds the block from a
clean checkout, runs the sign-off command and then every own check with the
fault it must find. The block is one flat level, so flat timing across a
hierarchy does not apply.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
