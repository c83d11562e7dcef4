# Marshfield-DDNP

Marshfield-DDNP is the data-dependent noise-predictive soft detector of a
shingled-recording HDD read channel: one hardened ASAP7 macro that the SoC
places four times in a vertical stack. Each copy takes its codewords off a
shared bus of equalized samples, whitens them with eight pattern-dependent
noise predictors of four taps, runs an eight-state add-compare-select with a
soft-output traceback, and sends one hard bit and a 6-bit LLR per 941 ps cycle
east to the LDPC decoder. It learns the noise statistics of 32 head-and-zone
contexts from its own decisions and refreshes its predictors in the
background.

![Placed layout](runs/p01-placement.png)

The block is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and the design is placed; clock tree,
routing and sign-off are the next steps.

## Targets and results

Figures come from commit 10f463f (placement, run p01) and dada531 (testbench).
Timing figures rest on the typical-only SRAM model and are estimates.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV | 941 ps | WNS +45.6 ps placed, ideal clock | p01 | open until routed |
| Hold at FF | 0 ps | not yet judged | | open |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s | 4.251 Gb/s | bench `workload` | met |
| Soft-output latency | at most 35 cycles | 34 | bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | bench `workload` | met |
| Size | about 51,000 cells | 50,747 synthesized, 52,765 placed | p01 | met |
| SLVT share | at most 32% | 13.5% | p01 | met at placement |
| Utilization, routed | 56% | 52.0% at placement | p01 | open until routed |
| Outline | 2:1 rectangle | 257.0 x 128.5 um die | p01 | interim, fixed at RTL freeze |
| Clock insertion delay and skew | 350 ps, 80 ps | tree not built | | open |
| Static IR drop per rail | 3% | not run | | open |
| Abutment of two copies | zero opens | not run; pin twins checked | p01 | open |
| Liberty models against the block | within 10 ps | not written | | open |
| Mutants caught | 26 of 30, 14 of 20 | 24 of 30, 16 of 20 | CI function run | open (signoff/pending) |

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
difference, runs the testbench and its mutants through sign-off, and runs the
flow from synthesis to placement with the equivalence check, the early
sign-off checks and the floorplan check. `make place` builds the layout to
detailed placement in `build/ddnp`, and `make picture` draws it.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`.
