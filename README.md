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

![Routed layout](runs/r02-routed.png)

The block is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and the block is routed to GDS at its
targets with zero router violations. The first whole sign-off run (so01)
passed slack, electrical, clocks, routing, DRC, LVS, equivalence, gate
simulation, coverage, power and IR drop. The reset bypass structure and the
SS Liberty model stand open in `signoff/pending`; the crossing listings and
the fold's merged registers, which so01 also failed on, are listed since and
wait for the next whole run.

## Targets and results

Figures come from commit 282d4e8 (routed block, run r02, and sign-off run
so01) and fd8b0d5 (testbench and mutants). Timing figures rest on the
typical-only SRAM model and are estimates.

| Target | Limit | Result | Run | State |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, func setup | 941 ps | WNS +33.9 ps; sign-off slack passes in both modes | r02, so01 | met |
| Hold at FF, func and shift | 0 ps | +7.8 ps | r02, so01 | met |
| Scan shift at 10 ns, setup at SS | 0 ps | +590.6 ps | r02 | met |
| Sustained throughput | 1,000,000 bits per Mcycle | 1,000,000 | bench `workload` | met |
| Channel rate, four copies | 4.25 Gb/s | 4.251 Gb/s | bench `workload` | met |
| Soft-output latency | at most 35 cycles | 34 | bench `workload` | met |
| Pass-through, north pin to south pin | exactly 1 cycle | 1 | bench `workload` | met |
| Size | about 51,000 cells | 49,369 synthesized, 57,888 routed | so01, r02 | met |
| SLVT share | at most 32% | 8.7% | r02 | met |
| Utilization, routed | 56% | 54.0% | r02 | met; outline fixed at RTL freeze |
| Outline | 2:1 rectangle | 257.0 x 128.5 um die | r02 | interim |
| Clock insertion delay and skew at SS | 350 ps, 80 ps | clk 287.6 ps and 39.5 ps; pclk 182.5 ps and 10.1 ps | r02 | met |
| Routing layers | M1 to M7 | M7 and below; 0 router violations | r02, so01 | met |
| Static IR drop per rail | 3% | VDD 0.79%; sign-off ir passes on both rails | so01 | met (estimate) |
| Abutment of two copies | zero opens | 0 opens, LEF and merged GDS | r02 views | met |
| Liberty models against the block | within 10 ps | TT 8.96 ps, FF 8.78 ps; SS 10.4 ps on APB input hold | r02 views | open |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | CI | met |
| Coverage of lines and branches | 90% | passes | so01 | met |

The figures of runs r02 and so01 and of the view checks are on the build of
commit 282d4e8; the README's own commit may be later.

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
